`timescale 1ns / 1ps

module cdfa_tb_byte_monitor #(
  parameter int DEPTH = 65536
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        byt_tvalid,
  output logic        byt_tready,
  input  logic [63:0] byt_tdata,
  input  logic [7:0]  byt_tkeep,
  input  logic        byt_tlast,
  input  logic        byt_tdest,
  input  logic [7:0]  byt_tuser
);

  logic [19:0] expected [0:DEPTH-1];
  int lane_index [2][$];
  int length = 0;

  // control, written by the testbench
  int ready_percent = 100;
  int stall_period = 0;
  int stall_length = 0;

  int position [2] = '{0, 0};
  int beats = 0;
  int errors = 0;
  longint cycle = 0;
  longint last_byte_cycle = 0;

  // lane order after a long stall, when both lanes must have beats waiting
  int order_stall_cycles = 1000;
  int low_run = 0;
  bit order_armed = 1'b0;
  int order_lanes [$];
  int order_windows = 0;
  int order_judged = 0;

  logic        held;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic [9:0]  held_side;

  initial byt_tready = 1'b0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("%t BENCH ERROR bytes: %s", $realtime, text);
  endtask

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    lane_index[0].delete();
    lane_index[1].delete();
    length = 0;
    while (length < DEPTH && !expected[length][19]) begin
      lane_index[expected[length][18]].push_back(length);
      length++;
    end
    if (length == DEPTH)
      $display("BENCH ERROR bytes: %s has no end entry", path);
    rewind();
  endtask

  task automatic rewind();
    position = '{0, 0};
  endtask

  function automatic bit done();
    return position[0] >= lane_index[0].size() && position[1] >= lane_index[1].size();
  endfunction

  function automatic int expected_count(input int lane);
    return lane_index[lane].size();
  endfunction

  function automatic bit stalled();
    if (stall_period <= 0)
      return 1'b0;
    return (cycle % longint'(stall_period)) < longint'(stall_length);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // the reset checker judges the port while rst_n is low
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
    if (held && !byt_tvalid)
      report("tvalid dropped before tready");
    if (held && byt_tvalid && (byt_tdata != held_data || byt_tkeep != held_keep
                               || {byt_tlast, byt_tdest, byt_tuser} != held_side))
      report("beat changed while tvalid waited");
    held <= byt_tvalid && !byt_tready;

    // The round robin alternates while both lanes offer. The first two beats after a stall
    // were chosen as it began and wait in the pin registers, so the third and fourth,
    // taken from two full lane buffers, must be of different lanes.
    if (!byt_tready) begin
      low_run <= low_run + 1;
      if (low_run + 1 == order_stall_cycles) begin
        order_armed <= 1'b1;
        order_lanes.delete();
        order_windows++;
      end
    end else begin
      low_run <= 0;
    end
    if (order_armed && byt_tvalid && byt_tready) begin
      order_lanes.push_back(int'(byt_tdest));
      if (order_lanes.size() == 12) begin
        order_armed <= 1'b0;
        if (order_lanes.sum() != 0 && order_lanes.sum() != 12) begin
          order_judged++;
          if (order_lanes[2] == order_lanes[3])
            report($sformatf("after a stall of %0d cycles the third and fourth beats are both of lane %0d, and the other lane follows",
                             order_stall_cycles, order_lanes[2]));
        end
      end
    end
    held_data <= byt_tdata;
    held_keep <= byt_tkeep;
    held_side <= {byt_tlast, byt_tdest, byt_tuser};

    if (byt_tvalid && byt_tready) begin
      int lane;
      int count;
      lane = int'(byt_tdest);
      count = 0;
      beats++;
      last_byte_cycle = cycle;
      while (count < 8 && byt_tkeep[count])
        count++;
      if (count == 0 || byt_tkeep != 8'((1 << count) - 1))
        report($sformatf("tkeep 0x%02h not contiguous from bit 0", byt_tkeep));
      for (int i = 0; i < count; i++) begin
        logic [7:0] value;
        bit last_in_beat;
        value = byt_tdata[8*i +: 8];
        last_in_beat = (i == count - 1) && byt_tlast;
        if (position[lane] >= lane_index[lane].size()) begin
          report($sformatf("lane %0d tile %0d byte 0x%02h beyond the %0d expected", lane, byt_tuser,
                           value, lane_index[lane].size()));
        end else begin
          logic [19:0] entry;
          entry = expected[lane_index[lane][position[lane]]];
          if (entry[7:0] != value || entry[15:8] != byt_tuser || entry[17] != last_in_beat)
            report($sformatf("lane %0d byte %0d: tile %0d byte 0x%02h last %0d, expected tile %0d byte 0x%02h last %0d",
                             lane, position[lane], byt_tuser, value, last_in_beat,
                             entry[15:8], entry[7:0], entry[17]));
          position[lane]++;
        end
      end
    end

    end

    byt_tready <= (int'($urandom_range(99)) < ready_percent) && !stalled();
  end

endmodule
