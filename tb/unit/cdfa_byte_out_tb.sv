`timescale 1ns/1ps

module cdfa_byte_out_tb;

  localparam int BEATS = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.476 clk = ~clk;

  logic [1:0]       byte_valid = '0;
  logic [1:0]       byte_ready;
  logic [1:0][63:0] byte_data = '0;
  logic [1:0][7:0]  byte_keep = '0;
  logic [1:0]       byte_last = '0;
  logic [1:0][7:0]  byte_tile = '0;
  logic             byt_tvalid;
  logic             byt_tready = 1'b0;
  logic [63:0]      byt_tdata;
  logic [7:0]       byt_tkeep;
  logic             byt_tlast;
  logic             byt_tdest;
  logic [7:0]       byt_tuser;

  cdfa_byte_out dut (.*);

  int  errors = 0;
  int  received [2];
  int  offset = 0;
  int  cycles = 0;
  int  busy_cycles = 0;
  bit  full_rate = 1'b0;
  logic        held_valid = 1'b0;
  logic [81:0] held_beat;

  // beat n of a lane: data holds the lane and n, keep and last follow n
  function automatic logic [80:0] lane_beat(input int lane, input int index);
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [7:0]  tile;
    data = {32'(lane) * 32'h1000_0000 + 32'(index) * 32'd7, 32'(index)};
    last = (index % 5) == 4;
    keep = last ? 8'((1 << (1 + index % 8)) - 1) : 8'hFF;
    tile = 8'(index / 5);
    return {tile, last, keep, data};
  endfunction

  // lane sources
  for (genvar lane = 0; lane < 2; lane++) begin : g_source
    initial begin
      int index;
      index = 0;
      @(negedge clk);
      while (rst) @(negedge clk);
      while (index < BEATS) begin
        if (full_rate || ($urandom_range(3) != 0)) begin
          {byte_tile[lane], byte_last[lane], byte_keep[lane], byte_data[lane]} = lane_beat(lane, index);
          byte_valid[lane] = 1'b1;
          forever begin
            #0.1;
            if (byte_ready[lane]) break;
            @(negedge clk);
          end
          index++;
        end
        @(negedge clk);
        if (!full_rate) begin
          byte_valid[lane] = 1'b0;
        end
      end
      byte_valid[lane] = 1'b0;
    end
  end

  // sink with random backpressure
  initial begin
    forever begin
      @(negedge clk);
      byt_tready = full_rate || ($urandom_range(2) != 0);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      if (held_valid && (!byt_tvalid || ({byt_tdest, byt_tuser, byt_tlast, byt_tkeep, byt_tdata} != held_beat))) begin
        $error("beat changed or dropped before it was taken");
        errors++;
      end
      held_valid <= byt_tvalid & ~byt_tready;
      held_beat <= {byt_tdest, byt_tuser, byt_tlast, byt_tkeep, byt_tdata};
      if (byt_tvalid & byt_tready) begin
        logic [80:0] want;
        int lane;
        busy_cycles++;
        lane = int'(byt_tdest);
        want = lane_beat(lane, received[lane] + offset);
        if ({byt_tuser, byt_tlast, byt_tkeep, byt_tdata} !== want) begin
          $error("lane %0d beat %0d: got %h, expected %h", lane, received[lane],
                 {byt_tuser, byt_tlast, byt_tkeep, byt_tdata}, want);
          errors++;
        end
        received[lane]++;
      end
    end
  end

  initial begin
    if ($test$plusargs("full_rate")) begin
      full_rate = 1'b1;
    end
    if ($test$plusargs("wrong_reference")) begin
      offset = 1;
    end
    repeat (10) @(negedge clk);
    rst = 1'b0;
    while ((received[0] < BEATS) || (received[1] < BEATS)) begin
      @(negedge clk);
      if (cycles > 20 * BEATS) begin
        $fatal(1, "byte output stalled: lane 0 %0d, lane 1 %0d beats", received[0], received[1]);
      end
    end
    repeat (20) @(negedge clk);
    if (byt_tvalid) begin
      $error("beat left over");
      errors++;
    end
    $display("beats: %0d per lane in %0d cycles, output busy %0d cycles", BEATS, cycles, busy_cycles);
    if (full_rate && (busy_cycles != 2 * BEATS || cycles > 2 * BEATS + 30)) begin
      $error("full rate not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
