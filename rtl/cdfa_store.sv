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

  // row mapping per port
  logic [NPORTS-1:0][WORD_BITS-1:0] word;
  logic [NPORTS-1:0][1:0]           bank;
  logic [NPORTS-1:0][MACROS-1:0]    uses;
  logic [NPORTS-1:0][1:0][HALF_BITS-1:0] position_data;

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      word[p] = row_word(req_row[p]);
      bank[p] = row_bank(req_row[p]);
      for (int m = 0; m < MACROS; m++) begin
        uses[p][m] = req_valid[p] && (bank[p] == 2'(m / 2)) && req_halves[p][(m % 2) ^ int'(word[p][0])];
      end
      for (int q = 0; q < 2; q++) begin
        if (WIDE[p] && (q[0] ^ word[p][0])) begin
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

  always_comb begin
    for (int p = 0; p < NPORTS; p++) begin
      if (p == 0) begin
        taken[p] = '0;
      end else begin
        taken[p] = taken[p-1] | uses[p-1];
      end
      req_grant[p] = req_valid[p] && !init_valid && !rst && ((taken[p] & uses[p]) == '0);
      select[p] = req_grant[p] ? uses[p] : '0;
    end
  end

  // macro inputs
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
        if (select[p][m]) begin
          macro_ce[m] = 1'b1;
          macro_we[m] = macro_we[m] | req_write[p];
          macro_addr[m] = macro_addr[m] | word[p];
          macro_wdata[m] = macro_wdata[m] | (req_write[p] ? position_data[p][m % 2] : '0);
        end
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

endmodule
