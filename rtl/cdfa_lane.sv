module cdfa_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [9:0]   tok_row,
  input  logic [3:0]   tok_sym,
  input  logic [4:0]   tok_nsyms,
  input  logic         tok_start,
  input  logic         tok_end,
  input  logic [7:0]   tok_tile,

  input  logic         enc_start,
  input  logic [1:0]   enc_primary,
  input  logic         enc_refresh,
  input  logic [1:0]   enc_target,
  input  logic [7:0]   enc_update_tile,
  output logic         idle,

  output logic         l_wr_valid,
  output logic [9:0]   l_wr_row,
  output logic [1:0]   l_wr_halves,
  output logic [255:0] l_wr_data,
  input  logic         l_wr_grant,
  output logic         l_rd_valid,
  output logic [9:0]   l_rd_row,
  output logic [1:0]   l_rd_halves,
  input  logic         l_rd_grant,
  input  logic         l_rd_rsp_valid,
  input  logic [255:0] l_rd_rsp_data,

  output logic         cs_req_valid,
  output logic [9:0]   cs_req_row,
  output logic         cs_req_target,
  output logic         cs_req_write,
  output logic [255:0] cs_req_wdata,
  input  logic         cs_req_grant,
  input  logic         cs_rsp_valid,
  input  logic [255:0] cs_rsp_data,

  output logic         byte_valid,
  input  logic         byte_ready,
  output logic [63:0]  byte_data,
  output logic [7:0]   byte_keep,
  output logic         byte_last,
  output logic [7:0]   byte_tile
);

  localparam int VALUE_DEPTH = 16;

  logic        issue_allow;
  logic        op_valid;
  logic        op_flush;
  logic [3:0]  op_sym;
  logic [4:0]  op_nsyms;
  logic [15:0] op_fl;
  logic [14:0] op_fh;
  logic [7:0]  op_tile;
  logic [2:0]  inflight;
  logic [1:0]  emit_count;
  logic [8:0]  emit_value0;
  logic [8:0]  emit_value1;
  logic        emit_last;
  logic [7:0]  emit_tile;
  logic [4:0]  value_fill;
  logic        bytes_empty;
  logic        cache_busy;

  // read data return on a fixed latency, and the frame's other controls serve the context store
  logic unused;
  assign unused = ^{tok_start, enc_start, enc_primary, enc_target, l_rd_rsp_valid};

  cdfa_lane_cache u_cache (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_row         (tok_row),
    .tok_sym         (tok_sym),
    .tok_nsyms       (tok_nsyms),
    .tok_end         (tok_end),
    .tok_tile        (tok_tile),
    .enc_refresh     (enc_refresh),
    .enc_update_tile (enc_update_tile),
    .issue_allow     (issue_allow),
    .op_valid        (op_valid),
    .op_flush        (op_flush),
    .op_sym          (op_sym),
    .op_nsyms        (op_nsyms),
    .op_fl           (op_fl),
    .op_fh           (op_fh),
    .op_tile         (op_tile),
    .l_wr_valid      (l_wr_valid),
    .l_wr_row        (l_wr_row),
    .l_wr_halves     (l_wr_halves),
    .l_wr_data       (l_wr_data),
    .l_wr_grant      (l_wr_grant),
    .l_rd_valid      (l_rd_valid),
    .l_rd_row        (l_rd_row),
    .l_rd_halves     (l_rd_halves),
    .l_rd_grant      (l_rd_grant),
    .l_rd_rsp_data   (l_rd_rsp_data),
    .cs_req_valid    (cs_req_valid),
    .cs_req_row      (cs_req_row),
    .cs_req_target   (cs_req_target),
    .cs_req_write    (cs_req_write),
    .cs_req_wdata    (cs_req_wdata),
    .cs_req_grant    (cs_req_grant),
    .cs_rsp_valid    (cs_rsp_valid),
    .cs_rsp_data     (cs_rsp_data),
    .busy            (cache_busy)
  );

  cdfa_lane_coder u_coder (
    .clk         (clk),
    .rst         (rst),
    .op_valid    (op_valid),
    .op_flush    (op_flush),
    .op_sym      (op_sym),
    .op_nsyms    (op_nsyms),
    .op_fl       (op_fl),
    .op_fh       (op_fh),
    .op_tile     (op_tile),
    .inflight    (inflight),
    .emit_count  (emit_count),
    .emit_value0 (emit_value0),
    .emit_value1 (emit_value1),
    .emit_last   (emit_last),
    .emit_tile   (emit_tile)
  );

  // an operation issued now may push two values once it leaves the coder
  assign issue_allow = (6'(value_fill) + {2'b00, inflight, 1'b0} + 6'd2) <= 6'(VALUE_DEPTH);

  cdfa_lane_bytes #(
    .DEPTH (VALUE_DEPTH)
  ) u_bytes (
    .clk         (clk),
    .rst         (rst),
    .emit_count  (emit_count),
    .emit_value0 (emit_value0),
    .emit_value1 (emit_value1),
    .emit_last   (emit_last),
    .emit_tile   (emit_tile),
    .fill        (value_fill),
    .empty       (bytes_empty),
    .byte_valid  (byte_valid),
    .byte_ready  (byte_ready),
    .byte_data   (byte_data),
    .byte_keep   (byte_keep),
    .byte_last   (byte_last),
    .byte_tile   (byte_tile)
  );

  assign idle = ~cache_busy & (inflight == 3'd0) & bytes_empty;

endmodule
