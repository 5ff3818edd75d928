`timescale 1ns / 1ps

module cdfa_tb_stream_source #(
  parameter int DEPTH = 65536
) (
  input  logic        clk,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tuser
);

  logic [79:0] beats [0:DEPTH-1];
  int length = 0;
  int frames = 0;

  // control, written by the testbench
  bit enable = 1'b0;
  int release_frames = 1 << 30;
  int limit_position = 1 << 30;
  int valid_percent = 100;
  int stall_period = 0;
  int stall_length = 0;
  int window_start = 0;

  // progress
  int position = 0;
  int frames_done = 0;
  bit frame_started = 1'b0;
  int frame_beat = 0;
  longint cycle = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;

  // rate counters: cycles with a full beat offered inside a frame, and tokens taken
  longint full_offered = 0;
  longint full_taken = 0;
  longint lane_offered [2] = '{0, 0};
  longint lane_taken [2] = '{0, 0};
  int errors = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = '0;
    $readmemh(path, beats);
    length = 0;
    frames = 0;
    while (length < DEPTH && !beats[length][79]) begin
      if (beats[length][72])
        frames++;
      length++;
    end
    if (length == DEPTH)
      $display("BENCH ERROR source: %s has no end entry", path);
    rewind();
  endtask

  // the stream becomes one beat that is a frame of its own
  task automatic single_beat(input logic [79:0] beat);
    beats[0] = beat;
    beats[1] = 80'd1 << 79;
    length = 1;
    frames = 1;
    rewind();
  endtask

  task automatic rewind();
    position = 0;
    frames_done = 0;
    frame_started = 1'b0;
    frame_beat = 0;
    tvalid <= 1'b0;
  endtask

  task automatic clear_counters();
    full_offered = 0;
    full_taken = 0;
    lane_offered = '{0, 0};
    lane_taken = '{0, 0};
  endtask

  function automatic bit done();
    return position >= length;
  endfunction

  function automatic bit stalled();
    if (stall_period <= 0)
      return 1'b0;
    return (cycle % longint'(stall_period)) < longint'(stall_length);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // count the beat on offer in this cycle
    if (tvalid && !tuser && frame_started && frame_beat >= window_start) begin
      if (tkeep[0] && tkeep[4]) begin
        full_offered++;
        if (tready)
          full_taken++;
      end
      for (int lane = 0; lane < 2; lane++)
        if (tkeep[4*lane]) begin
          lane_offered[lane]++;
          if (tready)
            lane_taken[lane]++;
        end
    end

    if (tvalid && tready) begin
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      frame_started = 1'b1;
      frame_beat++;
      if (tlast) begin
        frame_beat = 0;
        frames_done++;
        frame_started = 1'b0;
      end
      position++;
    end

    // a valid beat is held until taken
    if (!tvalid || tready) begin
      if (enable && position < length && position < limit_position && frames_done < release_frames
          && !stalled() && int'($urandom_range(99)) < valid_percent) begin
        tvalid <= 1'b1;
        tdata <= beats[position][63:0];
        tkeep <= beats[position][71:64];
        tlast <= beats[position][72];
        tuser <= beats[position][73];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
