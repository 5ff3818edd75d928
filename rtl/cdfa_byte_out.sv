module cdfa_byte_out (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       byte_valid,
  output logic [1:0]       byte_ready,
  input  logic [1:0][63:0] byte_data,
  input  logic [1:0][7:0]  byte_keep,
  input  logic [1:0]       byte_last,
  input  logic [1:0][7:0]  byte_tile,

  output logic             byt_tvalid,
  input  logic             byt_tready,
  output logic [63:0]      byt_tdata,
  output logic [7:0]       byt_tkeep,
  output logic             byt_tlast,
  output logic             byt_tdest,
  output logic [7:0]       byt_tuser
);

  localparam int BEAT_BITS = 64 + 8 + 1 + 8;

  logic [1:0]                lane_valid;
  logic [1:0]                lane_ready;
  logic [1:0][BEAT_BITS-1:0] lane_beat;
  logic                      merge_valid;
  logic                      merge_ready;
  logic [BEAT_BITS:0]        merge_beat;
  logic [BEAT_BITS:0]        pin_beat;
  logic                      pick;
  logic                      favour;

  // lane input registers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    cdfa_skid_buffer #(
      .WIDTH(BEAT_BITS)
    ) u_lane_skid (
      .clk      (clk),
      .rst      (rst),
      .in_valid (byte_valid[lane]),
      .in_ready (byte_ready[lane]),
      .in_data  ({byte_tile[lane], byte_last[lane], byte_keep[lane], byte_data[lane]}),
      .out_valid(lane_valid[lane]),
      .out_ready(lane_ready[lane]),
      .out_data (lane_beat[lane])
    );
  end

  // beat round robin
  // favour names the lane that wins when both offer a beat; it moves to the other
  // lane after every beat taken, so a busy lane gets every second beat
  assign pick = (lane_valid == 2'b11) ? favour : lane_valid[1];
  assign merge_valid = |lane_valid;
  assign merge_beat = {pick, lane_beat[pick]};
  assign lane_ready[0] = merge_ready & ~pick;
  assign lane_ready[1] = merge_ready & pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      favour <= 1'b0;
    end else if (merge_valid & merge_ready) begin
      favour <= ~pick;
    end
  end

  // pin registers
  cdfa_skid_buffer #(
    .WIDTH(BEAT_BITS + 1)
  ) u_pin_skid (
    .clk      (clk),
    .rst      (rst),
    .in_valid (merge_valid),
    .in_ready (merge_ready),
    .in_data  (merge_beat),
    .out_valid(byt_tvalid),
    .out_ready(byt_tready),
    .out_data (pin_beat)
  );

  assign byt_tdest = pin_beat[81];
  assign byt_tuser = pin_beat[80:73];
  // the beat register has no reset, so tlast is qualified by tvalid to keep the
  // control outputs known from reset on
  assign byt_tlast = byt_tvalid & pin_beat[72];
  assign byt_tkeep = pin_beat[71:64];
  assign byt_tdata = pin_beat[63:0];

endmodule
