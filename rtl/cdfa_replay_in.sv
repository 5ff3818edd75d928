module cdfa_replay_in #(
  parameter int BEAT_DEPTH = 4,
  parameter int QUEUE_DEPTH = 10
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [15:0][31:0] cfg_map,
  input  logic              enc_start,
  input  logic              enc_accept,

  input  logic              rpl_tvalid,
  output logic              rpl_tready,
  input  logic [63:0]       rpl_tdata,
  input  logic [7:0]        rpl_tkeep,
  input  logic              rpl_tlast,

  output logic [1:0]        lane_valid,
  input  logic [1:0]        lane_ready,
  output logic [1:0][9:0]   lane_row,
  output logic [1:0][3:0]   lane_sym,
  output logic [1:0][4:0]   lane_nsyms,
  output logic [1:0]        lane_start,
  output logic [1:0]        lane_end,
  output logic [1:0][7:0]   lane_tile,

  output logic [1:0]        error_count_inc,
  output logic              replay_end
);

  localparam int BEAT_POINTER_BITS = $clog2(BEAT_DEPTH);
  localparam int BEAT_BITS = 67;
  localparam int TOKEN_BITS = 29;
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int USED_BITS = $clog2(QUEUE_DEPTH + 1);

  // frame window
  // A beat is taken from enc_start until the frame's last beat, so that a beat of the
  // next frame never enters while enc_accept is still high.
  logic window;
  logic window_next;
  logic ready_q;
  logic accept;

  assign rpl_tready = ready_q;
  assign accept = rpl_tvalid & ready_q;
  assign window_next = (window | enc_start) & ~(accept & rpl_tlast);

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 1'b0;
    end else begin
      window <= window_next;
    end
  end

  // pin registers
  logic                 capture_valid;
  logic [BEAT_BITS-1:0] capture_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    capture_beat <= {rpl_tlast, rpl_tkeep[4], rpl_tkeep[0], rpl_tdata};
  end

  // beat queue
  logic [BEAT_BITS-1:0]         beat_queue [BEAT_DEPTH];
  logic [BEAT_POINTER_BITS-1:0] beat_write;
  logic [BEAT_POINTER_BITS-1:0] beat_read;
  logic [BEAT_POINTER_BITS:0]   beat_count;
  logic [BEAT_POINTER_BITS:0]   beat_total;
  logic [BEAT_POINTER_BITS:0]   beat_total_next;
  logic [BEAT_BITS-1:0]         beat_head;
  logic                         beat_valid;
  logic                         beat_ready;
  logic                         beat_pop;

  assign beat_head = beat_queue[beat_read];
  assign beat_valid = beat_count != '0;
  assign beat_pop = beat_valid & beat_ready;

  for (genvar slot = 0; slot < BEAT_DEPTH; slot++) begin : g_beat_slot
    logic slot_clk;

    cdfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (capture_valid & (beat_write == BEAT_POINTER_BITS'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [BEAT_BITS-1:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= capture_beat;
    end

    assign beat_queue[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
    end else begin
      if (capture_valid) begin
        beat_write <= beat_write + 1'b1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 1'b1;
      end
      beat_count <= beat_count + (BEAT_POINTER_BITS+1)'(capture_valid) - (BEAT_POINTER_BITS+1)'(beat_pop);
    end
  end

  // rpl_tready rises only when a beat taken next cycle still fits behind the pin register
  assign beat_total = beat_count + (BEAT_POINTER_BITS+1)'(capture_valid);
  assign beat_total_next = beat_total + (BEAT_POINTER_BITS+1)'(accept) - (BEAT_POINTER_BITS+1)'(beat_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enc_accept & window_next & (beat_total_next < (BEAT_POINTER_BITS+1)'(BEAT_DEPTH));
    end
  end

  // context mapping
  logic             map_valid;
  logic             map_ready;
  logic             map_last;
  logic [1:0]       map_token;
  logic [1:0][9:0]  map_row;
  logic [1:0][3:0]  map_sym;
  logic [1:0][4:0]  map_nsyms;
  logic [1:0]       map_error;
  logic [1:0][7:0]  map_tile;
  logic [1:0]       map_start;
  logic [1:0]       map_end;

  cdfa_context_map u_replay_map (
    .clk            (clk),
    .rst            (rst),
    .cfg_map        (cfg_map),
    .in_valid       (beat_valid),
    .in_ready       (beat_ready),
    .in_header      (1'b0),
    .in_data        (beat_head[63:0]),
    .in_keep        (beat_head[65:64]),
    .in_last        (beat_head[66]),
    .out_valid      (map_valid),
    .out_ready      (map_ready),
    .out_header     (),
    .out_last       (map_last),
    .tok_valid      (map_token),
    .row            (map_row),
    .sym            (map_sym),
    .nsyms          (map_nsyms),
    .error          (map_error),
    .tile           (map_tile),
    .tile_start     (map_start),
    .tile_end       (map_end),
    .mask           (),
    .refresh_allowed(),
    .target         (),
    .update_tile    (),
    .header_error   ()
  );

  // split by lane, against the space left in each lane queue
  logic [1:0]                 send;
  logic [1:0]                 room;
  logic                       map_take;
  logic [1:0][USED_BITS-1:0]  used;
  logic [1:0]                 return_first;
  logic [1:0]                 return_second;
  logic                       last_pending;

  assign send = map_token & ~map_error;

  for (genvar lane = 0; lane < 2; lane++) begin : g_room
    assign room[lane] = ~send[lane] | (used[lane] != USED_BITS'(QUEUE_DEPTH));
  end

  assign map_ready = &room;
  assign map_take = map_valid & map_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count_inc <= '0;
      last_pending <= 1'b0;
      replay_end <= 1'b0;
    end else begin
      error_count_inc <= map_take ? (map_token & map_error) : 2'b00;
      replay_end <= 1'b0;
      if (map_take & map_last) begin
        last_pending <= 1'b1;
      end else if (last_pending & (used == '0)) begin
        last_pending <= 1'b0;
        replay_end <= 1'b1;
      end
    end
  end

  // south band crossing, two stages for each lane
  logic [1:0]                  stage_first_valid;
  logic [1:0][TOKEN_BITS-1:0]  stage_first;
  logic [1:0]                  stage_second_valid;
  logic [1:0][TOKEN_BITS-1:0]  stage_second;
  logic [1:0]                  pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first_valid <= '0;
      stage_second_valid <= '0;
      return_first <= '0;
      return_second <= '0;
      used <= '0;
    end else begin
      stage_first_valid <= map_take ? send : 2'b00;
      stage_second_valid <= stage_first_valid;
      return_first <= pop;
      return_second <= return_first;
      for (int lane = 0; lane < 2; lane++) begin
        used[lane] <= used[lane] + USED_BITS'(map_take & send[lane]) - USED_BITS'(return_second[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (map_take & send[lane]) begin
        stage_first[lane] <= {map_tile[lane], map_end[lane], map_start[lane], map_nsyms[lane], map_sym[lane], map_row[lane]};
      end
      if (stage_first_valid[lane]) begin
        stage_second[lane] <= stage_first[lane];
      end
    end
  end

  // lane queues
  // used counts a token from its send until its pop has travelled back, so a queue
  // never holds more than QUEUE_DEPTH tokens
  for (genvar lane = 0; lane < 2; lane++) begin : g_queue
    logic [TOKEN_BITS-1:0]         queue [QUEUE_DEPTH];
    logic [QUEUE_POINTER_BITS-1:0] queue_write;
    logic [QUEUE_POINTER_BITS-1:0] queue_read;
    logic [USED_BITS-1:0]          queue_count;
    logic [TOKEN_BITS-1:0]         head;

    assign head = queue[queue_read];
    assign lane_valid[lane] = queue_count != '0;
    assign pop[lane] = lane_valid[lane] & lane_ready[lane];
    assign lane_row[lane] = head[9:0];
    assign lane_sym[lane] = head[13:10];
    assign lane_nsyms[lane] = head[18:14];
    assign lane_start[lane] = head[19];
    assign lane_end[lane] = head[20];
    assign lane_tile[lane] = head[28:21];

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic slot_clk;

      cdfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (stage_second_valid[lane] & (queue_write == QUEUE_POINTER_BITS'(slot)))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [TOKEN_BITS-1:0] entry;

      always_ff @(posedge slot_clk) begin
        entry <= stage_second[lane];
      end

      assign queue[slot] = entry;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_write <= '0;
        queue_read <= '0;
        queue_count <= '0;
      end else begin
        if (stage_second_valid[lane]) begin
          queue_write <= (queue_write == QUEUE_POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
        end
        if (pop[lane]) begin
          queue_read <= (queue_read == QUEUE_POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
        end
        queue_count <= queue_count + USED_BITS'(stage_second_valid[lane]) - USED_BITS'(pop[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (~rst & stage_second_valid[lane]) begin
        assert (queue_count != USED_BITS'(QUEUE_DEPTH))
          else $error("replay lane queue overflow");
      end
    end
  end

endmodule
