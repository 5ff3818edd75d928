module cdfa_store
  import cdfa_pkg::*;
#(
  parameter int NPORTS = 2,
  parameter logic [NPORTS-1:0] WIDE = '0
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 init_valid,
  input  logic [WORD_BITS-1:0]                 init_word,

  input  logic [NPORTS-1:0]                    req_valid,
  input  logic [NPORTS-1:0][ROW_BITS-1:0]      req_row,
  input  logic [NPORTS-1:0][1:0]               req_halves,
  input  logic [NPORTS-1:0]                    req_write,
  input  logic [NPORTS-1:0][ROW_DATA_BITS-1:0] req_wdata,
  output logic [NPORTS-1:0]                    req_grant,

  output logic [NPORTS-1:0]                    rsp_valid,
  output logic [NPORTS-1:0][ROW_DATA_BITS-1:0] rsp_data
);

  localparam int MACROS = 6;

  // The bank is row mod 3, summed over bit pairs, and the word parity is row[0] xor
  // bank[0], because row = 3 word + bank. Both are far shallower than the word itself,
  // so the macro selects do not wait for the division.
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] row_mod3(input logic [ROW_BITS-1:0] row);
    logic [4:0][1:0] pair;
    for (int k = 0; k < 5; k++) begin
      pair[k] = (row[2*k +: 2] == 2'd3) ? 2'd0 : row[2*k +: 2];
    end
    return add_mod3(add_mod3(add_mod3(pair[0], pair[1]), add_mod3(pair[2], pair[3])), pair[4]);
  endfunction

  // row mapping per port
  logic [NPORTS-1:0][WORD_BITS-1:0] word;
  logic [NPORTS-1:0][1:0]           bank;
  logic [NPORTS-1:0]                odd;
  logic [NPORTS-1:0][MACROS-1:0]    uses;
  logic [NPORTS-1:0][1:0][HALF_BITS-1:0] position_data;

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      word[p] = row_word(req_row[p]);
      bank[p] = row_mod3(req_row[p]);
      odd[p] = req_row[p][0] ^ bank[p][0];
      for (int m = 0; m < MACROS; m++) begin
        uses[p][m] = req_valid[p] && (bank[p] == 2'(m / 2)) && req_halves[p][(m % 2) ^ int'(odd[p])];
      end
      for (int q = 0; q < 2; q++) begin
        if (WIDE[p] && (q[0] ^ odd[p])) begin
          position_data[p][q] = req_wdata[p][2*HALF_BITS-1:HALF_BITS];
        end else begin
          position_data[p][q] = req_wdata[p][HALF_BITS-1:0];
        end
      end
    end
  end

  // fixed priority, port 0 highest, init ahead of every port
  logic [NPORTS-1:0][MACROS-1:0] taken;
  logic [NPORTS-1:0][MACROS-1:0] select;
  logic [NPORTS-1:0][MACROS-1:0] owner;

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      if (p == 0) begin
        taken[p] = '0;
      end else begin
        taken[p] = taken[p-1] | uses[p-1];
      end
      req_grant[p] = req_valid[p] && !init_valid && !rst && ((taken[p] & uses[p]) == '0);
      select[p] = req_grant[p] ? uses[p] : '0;
      owner[p] = uses[p] & ~taken[p];
    end
  end

  // macro inputs
  // Address and write data follow the first port that uses the macro, which is the
  // only port that can hold it, so the wide selects wait for no grant. The enables
  // take the grants.
  logic [MACROS-1:0]                 macro_ce;
  logic [MACROS-1:0]                 macro_we;
  logic [MACROS-1:0][WORD_BITS-1:0]  macro_addr;
  logic [MACROS-1:0][HALF_BITS-1:0]  macro_wdata;
  logic [MACROS-1:0][HALF_BITS-1:0]  macro_rdata;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_ce[m] = init_valid;
      macro_we[m] = init_valid;
      macro_addr[m] = init_valid ? init_word : '0;
      macro_wdata[m] = '0;
      for (int p = 0; p < NPORTS; p++) begin
        macro_ce[m] = macro_ce[m] | select[p][m];
        macro_we[m] = macro_we[m] | (select[p][m] & req_write[p]);
        macro_addr[m] = macro_addr[m] | (word[p] & {WORD_BITS{owner[p][m] & !init_valid}});
        macro_wdata[m] = macro_wdata[m]
                       | (position_data[p][m % 2] & {HALF_BITS{owner[p][m] & req_write[p] & !init_valid}});
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    cdfa_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

  // read-data registers
  logic [NPORTS-1:0]      read_pending;
  logic [NPORTS-1:0][1:0] read_bank;
  logic [NPORTS-1:0]      read_word0;
  logic [NPORTS-1:0]      read_half;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NPORTS; p++) begin
      if (rst) begin
        read_pending[p] <= 1'b0;
        rsp_valid[p] <= 1'b0;
      end else begin
        read_pending[p] <= req_grant[p] && !req_write[p];
        rsp_valid[p] <= read_pending[p];
      end
      read_bank[p] <= bank[p];
      read_word0[p] <= word[p][0];
      read_half[p] <= req_halves[p][1];
    end
  end

  logic [NPORTS-1:0][1:0][HALF_BITS-1:0] read_position;

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      for (int q = 0; q < 2; q++) begin
        case (read_bank[p])
          2'd0:    read_position[p][q] = macro_rdata[q];
          2'd1:    read_position[p][q] = macro_rdata[2 + q];
          default: read_position[p][q] = macro_rdata[4 + q];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NPORTS; p++) begin
      if (read_pending[p]) begin
        if (WIDE[p]) begin
          rsp_data[p][HALF_BITS-1:0] <= read_position[p][read_word0[p]];
          rsp_data[p][2*HALF_BITS-1:HALF_BITS] <= read_position[p][!read_word0[p]];
        end else begin
          rsp_data[p][HALF_BITS-1:0] <= read_position[p][read_half[p] ^ read_word0[p]];
          rsp_data[p][2*HALF_BITS-1:HALF_BITS] <= '0;
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    for (int p = 0; p < NPORTS; p++) begin
      if (~rst & req_valid[p]) begin
        assert ((bank[p] == row_bank(req_row[p])) && (odd[p] == word[p][0]))
          else $error("store row mapping differs from the package");
      end
    end
  end

endmodule
