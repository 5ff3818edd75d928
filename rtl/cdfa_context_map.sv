module cdfa_context_map (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0][31:0] cfg_map,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_header,
  input  logic [63:0]      in_data,
  input  logic [1:0]       in_keep,
  input  logic             in_last,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_header,
  output logic             out_last,
  output logic [1:0]       tok_valid,
  output logic [1:0][9:0]  row,
  output logic [1:0][3:0]  sym,
  output logic [1:0][4:0]  nsyms,
  output logic [1:0]       error,
  output logic [1:0][7:0]  tile,
  output logic [1:0]       tile_start,
  output logic [1:0]       tile_end,
  output logic [2:0]       mask,
  output logic             refresh_allowed,
  output logic [1:0]       target,
  output logic [7:0]       update_tile,
  output logic             header_error
);

  logic             load;
  logic [1:0]       map_valid;
  logic [1:0][9:0]  map_row;
  logic [1:0][4:0]  map_nsyms;
  logic [1:0]       map_error;

  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  // token fields to row and range checks
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [31:0] token;
      logic [31:0] entry;
      logic [10:0] sum;
      logic        index_over;
      logic        row_over;
      logic        sym_over;
      logic        nsyms_bad;
      token = in_data[32*i +: 32];
      entry = cfg_map[token[15:12]];
      sum = {1'b0, entry[9:0]} + {3'b000, token[11:4]};
      index_over = {1'b0, token[11:4]} >= entry[20:12];
      row_over = sum > 11'd767;
      sym_over = {1'b0, token[3:0]} >= entry[28:24];
      nsyms_bad = (entry[28:24] < 5'd2) | (entry[28:24] > 5'd16);
      map_valid[i] = in_keep[i] & ~in_header;
      map_row[i] = sum[9:0];
      map_nsyms[i] = entry[28:24];
      map_error[i] = map_valid[i] & (index_over | row_over | sym_over | nsyms_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_header <= 1'b0;
      out_last <= 1'b0;
      tok_valid <= '0;
      error <= '0;
    end else if (load) begin
      out_header <= in_header;
      out_last <= in_last;
      tok_valid <= map_valid;
      error <= map_error;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 2; i++) begin
        row[i] <= map_row[i];
        sym[i] <= in_data[32*i +: 4];
        nsyms[i] <= map_nsyms[i];
        tile[i] <= in_data[32*i+16 +: 8];
        tile_start[i] <= in_data[32*i+24];
        tile_end[i] <= in_data[32*i+25];
      end
      mask <= in_data[2:0];
      refresh_allowed <= in_data[3];
      target <= in_data[5:4];
      update_tile <= in_data[15:8];
      header_error <= in_header & in_data[3] & (in_data[5:4] == 2'd0);
    end
  end

endmodule
