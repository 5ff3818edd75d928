module cdfa_histogram_tb;
  import cdfa_pkg::*;

  localparam int FRAME_SLOTS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 0.952;

  always #(period_ns / 2.0) clk = ~clk;

  // token stream
  logic        tok_tvalid = 1'b0;
  logic        tok_tready;
  logic [63:0] tok_tdata = '0;
  logic [7:0]  tok_tkeep = '0;
  logic        tok_tlast = 1'b0;
  logic        tok_tuser = 1'b0;
  logic        accept_enable = 1'b0;

  logic        beat_valid;
  logic        beat_ready;
  logic        beat_header;
  logic [63:0] beat_data;
  logic [1:0]  beat_keep;
  logic        beat_last;

  logic [15:0][31:0] cfg_map;

  logic             mapped_valid;
  logic             mapped_ready;
  logic             mapped_header;
  logic             mapped_last;
  logic [1:0]       mapped_tok_valid;
  logic [1:0][9:0]  mapped_row;
  logic [1:0][3:0]  mapped_sym;
  logic [1:0][4:0]  mapped_nsyms;
  logic [1:0]       mapped_error;
  logic [1:0][7:0]  mapped_tile;
  logic [1:0]       mapped_tile_start;
  logic [1:0]       mapped_tile_end;
  logic [2:0]       mapped_mask;
  logic             mapped_refresh_allowed;
  logic [1:0]       mapped_target;
  logic [7:0]       mapped_update_tile;
  logic             mapped_header_error;

  logic [1:0]  set_clear;
  logic        frame_open;
  logic        open_set;
  logic [2:0]  open_mask;
  logic        open_refresh_allowed;
  logic [1:0]  open_target;
  logic [7:0]  open_update_tile;
  logic        open_header_error;
  logic        frame_close;
  logic        close_set;
  logic        token_error;
  logic [31:0] token_count;
  logic        frame_settled;
  logic        settled_set;
  logic [1:0]  error_count_inc;

  logic [1:0][1:0]        req_valid;
  logic [1:0][1:0][9:0]   req_row;
  logic [1:0][1:0][1:0]   req_halves;
  logic [1:0][1:0]        req_write;
  logic [1:0][1:0][255:0] req_wdata;
  logic [1:0][1:0]        req_grant;
  logic [1:0]             rsp_valid;
  logic [1:0][255:0]      rsp_data;

  cdfa_token_in u_token_in (
    .clk, .rst, .accept_enable,
    .tok_tvalid, .tok_tready, .tok_tdata, .tok_tkeep, .tok_tlast, .tok_tuser,
    .out_valid(beat_valid), .out_ready(beat_ready), .out_header(beat_header),
    .out_data(beat_data), .out_keep(beat_keep), .out_last(beat_last)
  );

  cdfa_context_map u_token_map (
    .clk, .rst, .cfg_map,
    .in_valid(beat_valid), .in_ready(beat_ready), .in_header(beat_header),
    .in_data(beat_data), .in_keep(beat_keep), .in_last(beat_last),
    .out_valid(mapped_valid), .out_ready(mapped_ready), .out_header(mapped_header),
    .out_last(mapped_last), .tok_valid(mapped_tok_valid), .row(mapped_row),
    .sym(mapped_sym), .nsyms(mapped_nsyms), .error(mapped_error), .tile(mapped_tile),
    .tile_start(mapped_tile_start), .tile_end(mapped_tile_end), .mask(mapped_mask),
    .refresh_allowed(mapped_refresh_allowed), .target(mapped_target),
    .update_tile(mapped_update_tile), .header_error(mapped_header_error)
  );

  cdfa_histogram dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid(mapped_valid), .in_ready(mapped_ready), .in_header(mapped_header),
    .in_last(mapped_last), .tok_valid(mapped_tok_valid), .row(mapped_row),
    .sym(mapped_sym), .error(mapped_error), .mask(mapped_mask),
    .refresh_allowed(mapped_refresh_allowed), .target(mapped_target),
    .update_tile(mapped_update_tile), .header_error(mapped_header_error),
    .set_clear, .frame_open, .open_set, .open_mask, .open_refresh_allowed, .open_target,
    .open_update_tile, .open_header_error, .frame_close, .close_set, .token_error,
    .token_count, .frame_settled, .settled_set, .error_count_inc,
    .h0_req_valid(req_valid[0]), .h0_req_row(req_row[0]), .h0_req_halves(req_halves[0]),
    .h0_req_write(req_write[0]), .h0_req_wdata(req_wdata[0]), .h0_req_grant(req_grant[0]),
    .h0_rsp_valid(rsp_valid[0]), .h0_rsp_data(rsp_data[0]),
    .h1_req_valid(req_valid[1]), .h1_req_row(req_row[1]), .h1_req_halves(req_halves[1]),
    .h1_req_write(req_write[1]), .h1_req_wdata(req_wdata[1]), .h1_req_grant(req_grant[1]),
    .h1_rsp_valid(rsp_valid[1]), .h1_rsp_data(rsp_data[1])
  );

  // behavioural histogram stores
  logic [15:0] store [2][768][16];
  logic [1:0]  busy [2];
  logic [1:0]  stage1_valid;
  logic [1:0][127:0] stage1_data;
  int          busy_percent = 0;
  logic [1:0]  read_hold = '0;
  int          clear_delay [2];
  int          cycle = 0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic same_macro;
      same_macro = row_macro(req_row[s][0], req_halves[s][0][1])
                == row_macro(req_row[s][1], req_halves[s][1][1]);
      req_grant[s][0] = req_valid[s][0] & ~busy[s][0];
      req_grant[s][1] = req_valid[s][1] & ~busy[s][1] & ~read_hold[s] & ~(req_grant[s][0] & same_macro);
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 2; s++) begin
      busy[s][0] <= ($urandom_range(99) < busy_percent);
      busy[s][1] <= ($urandom_range(99) < busy_percent);
      stage1_valid[s] <= req_grant[s][1];
      if (req_grant[s][1]) begin
        if (req_write[s][1] | ($countones(req_halves[s][1]) != 1)) begin
          $error("read port request malformed");
        end
        for (int j = 0; j < 8; j++) begin
          stage1_data[s][16*j +: 16] <= store[s][req_row[s][1]][8*req_halves[s][1][1] + j];
        end
      end
      // both sets start cleared, as after the clear that follows a core reset
      if (rst | (clear_delay[s] == 1)) begin
        for (int r = 0; r < 768; r++) begin
          for (int j = 0; j < 16; j++) begin
            store[s][r][j] <= 16'd0;
          end
        end
      end
      rsp_valid[s] <= stage1_valid[s];
      rsp_data[s] <= {128'd0, stage1_data[s]};
      if (req_grant[s][0]) begin
        if (~req_write[s][0] | ($countones(req_halves[s][0]) != 1)) begin
          $error("write port request malformed");
        end
        // counts only rise between clears, and a write-back carries the stored word plus tokens
        for (int j = 0; j < 8; j++) begin
          if (~rst & (req_wdata[s][0][16*j +: 16] < store[s][req_row[s][0]][8*req_halves[s][0][1] + j])) begin
            $error("set %0d row %0d symbol %0d written lower, %0d over %0d", s, req_row[s][0],
                   8*req_halves[s][0][1] + j, req_wdata[s][0][16*j +: 16], store[s][req_row[s][0]][8*req_halves[s][0][1] + j]);
            failures++;
          end
        end
        for (int j = 0; j < 8; j++) begin
          store[s][req_row[s][0]][8*req_halves[s][0][1] + j] <= req_wdata[s][0][16*j +: 16];
        end
      end
    end
  end

  // no write request while the read port asks for the same macro of the store
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (~rst & req_valid[s][0] & req_valid[s][1]
          & (row_macro(req_row[s][0], req_halves[s][0][1]) == row_macro(req_row[s][1], req_halves[s][1][1]))) begin
        $error("store %0d: write of row %0d requested beside a read of row %0d on the same macro", s,
               req_row[s][0], req_row[s][1]);
        failures++;
      end
    end
  end

  // tok_tready is high exactly when the intake holds at most four beats, so that a beat
  // taken in the cycle still fits in the queue of four and the head register
  int intake_held = 0;
  int ready_errors = 0;
  logic [1:0] enable_history = '0;

  always_ff @(posedge clk) begin
    enable_history <= {enable_history[0], accept_enable & ~rst};
    if (rst) begin
      intake_held <= 0;
    end else begin
      if (&enable_history & (tok_tready != (intake_held <= 4))) begin
        if (ready_errors < 5) begin
          $error("tok_tready %0d with %0d beats held in the intake", tok_tready, intake_held);
        end
        ready_errors <= ready_errors + 1;
        failures++;
      end
      intake_held <= intake_held + int'(tok_tvalid & tok_tready) - int'(beat_valid & beat_ready);
    end
  end

  // held requests must not change until granted
  logic [1:0][1:0]      held_valid;
  logic [1:0][1:0][9:0] held_row;
  logic [1:0][1:0][1:0] held_halves;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (held_valid[s][p] & ((held_row[s][p] != req_row[s][p]) | (held_halves[s][p] != req_halves[s][p]))) begin
          $error("store %0d port %0d request changed before its grant", s, p);
        end
        held_valid[s][p] <= ~rst & req_valid[s][p] & ~req_grant[s][p] & (p == 1);
        held_row[s][p] <= req_row[s][p];
        held_halves[s][p] <= req_halves[s][p];
      end
    end
  end

  // context map image
  int unsigned map_base [16];
  int unsigned map_count [16];
  int unsigned map_nsyms [16];

  task automatic set_map(int t, int base, int count, int nsyms);
    map_base[t] = base;
    map_count[t] = count;
    map_nsyms[t] = nsyms;
    cfg_map[t] = 32'(base & 10'h3FF) | (32'(count & 9'h1FF) << 12) | (32'(nsyms & 5'h1F) << 24);
  endtask

  // reference
  int unsigned reference [FRAME_SLOTS][768][16];
  int          ref_tokens [FRAME_SLOTS];
  int          ref_errors [FRAME_SLOTS];
  bit          ref_header_error [FRAME_SLOTS];
  bit          ref_unterminated [FRAME_SLOTS];
  int          generated_frames = 0;
  int          settled_frames = 0;
  int          closed_frames = 0;
  int          opened_frames = 0;
  int          expected_error_tokens = 0;
  int          counted_error_tokens = 0;
  int          failures = 0;
  bit          bad_reference = 0;

  function automatic bit token_in_error(logic [31:0] token, output int row, output int symbol);
    int t;
    int index;
    t = int'(token[15:12]);
    index = int'(token[11:4]);
    symbol = int'(token[3:0]);
    row = int'(map_base[t]) + index;
    return (index >= int'(map_count[t])) || (row > 767) || (symbol >= int'(map_nsyms[t]))
        || (map_nsyms[t] < 2) || (map_nsyms[t] > 16);
  endfunction

  // beat queue for the driver
  typedef struct packed {
    logic        header;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } stream_beat_t;

  stream_beat_t beats [$];
  int           bubble_percent = 0;

  task automatic push_beat(stream_beat_t beat);
    while (beats.size() > 64) begin
      @(posedge clk);
    end
    beats.push_back(beat);
  endtask

  task automatic begin_frame(logic [15:0] header_bits, bit header_last);
    int slot;
    while (generated_frames - settled_frames >= FRAME_SLOTS - 2) begin
      @(posedge clk);
    end
    slot = generated_frames % FRAME_SLOTS;
    for (int r = 0; r < 768; r++) begin
      for (int s = 0; s < 16; s++) begin
        reference[slot][r][s] = 0;
      end
    end
    ref_tokens[slot] = 0;
    ref_errors[slot] = 0;
    ref_header_error[slot] = header_bits[3] & (header_bits[5:4] == 2'd0);
    ref_unterminated[slot] = 1'b0;
    push_beat('{header: 1'b1, last: header_last, keep: 8'h00, data: 64'(header_bits)});
    if (header_last) begin
      generated_frames++;
    end
  endtask

  task automatic frame_beat(logic [31:0] token0, logic [31:0] token1, logic [1:0] keep, bit last);
    int slot;
    int row;
    int symbol;
    slot = generated_frames % FRAME_SLOTS;
    for (int i = 0; i < 2; i++) begin
      logic [31:0] token;
      token = (i == 0) ? token0 : token1;
      if (keep[i]) begin
        if (token_in_error(token, row, symbol)) begin
          ref_errors[slot]++;
          expected_error_tokens++;
        end else begin
          ref_tokens[slot]++;
          if (reference[slot][row][symbol] < 65535) begin
            reference[slot][row][symbol]++;
          end
        end
      end
    end
    push_beat('{header: 1'b0, last: last, keep: {3'b000, keep[1], 3'b000, keep[0]},
                data: {token1, token0}});
    if (last) begin
      generated_frames++;
    end
  endtask

  task automatic end_unterminated();
    ref_unterminated[generated_frames % FRAME_SLOTS] = 1'b1;
    generated_frames++;
  endtask

  function automatic logic [31:0] make_token(int t, int index, int symbol);
    return {16'd0, 4'(t), 8'(index), 4'(symbol)};
  endfunction

  // driver
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_tvalid <= 1'b0;
    end else if (~tok_tvalid | tok_tready) begin
      if ((beats.size() != 0) && ($urandom_range(99) >= bubble_percent)) begin
        stream_beat_t beat;
        beat = beats.pop_front();
        tok_tvalid <= 1'b1;
        tok_tuser <= beat.header;
        tok_tlast <= beat.last;
        tok_tkeep <= beat.keep;
        tok_tdata <= beat.data;
      end else begin
        tok_tvalid <= 1'b0;
      end
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      set_clear <= 2'b11;
      clear_delay[0] <= 0;
      clear_delay[1] <= 0;
    end else begin
      if (frame_open) begin
        set_clear[open_set] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (clear_delay[s] == 1) begin
          set_clear[s] <= 1'b1;
        end
        if (clear_delay[s] != 0) begin
          clear_delay[s] <= clear_delay[s] - 1;
        end
      end
      if (frame_settled) begin
        clear_delay[settled_set] <= 40;
      end
    end
  end

  // frame checks
  int expected_set_open = 0;

  always_ff @(posedge clk) begin
    if (~rst) begin
      counted_error_tokens <= counted_error_tokens + int'(error_count_inc);
      if (frame_open) begin
        if (int'(open_set) != opened_frames % 2) begin
          $error("frame %0d opened in set %0d", opened_frames, open_set);
          failures++;
        end
        if (open_header_error != ref_header_error[opened_frames % FRAME_SLOTS]) begin
          $error("frame %0d header error %0d", opened_frames, open_header_error);
          failures++;
        end
        opened_frames <= opened_frames + 1;
      end
      if (frame_close) begin
        int slot;
        bit expect_error;
        slot = closed_frames % FRAME_SLOTS;
        expect_error = (ref_errors[slot] != 0) || ref_header_error[slot] || ref_unterminated[slot];
        if ((int'(close_set) != closed_frames % 2) || (int'(token_count) != ref_tokens[slot])
            || (token_error != expect_error)) begin
          $error("frame %0d closed with set %0d, %0d tokens, error %0d; expected %0d tokens, error %0d",
                 closed_frames, close_set, token_count, token_error, ref_tokens[slot], expect_error);
          failures++;
        end
        closed_frames <= closed_frames + 1;
      end
      if (frame_settled) begin
        int slot;
        int wrong;
        slot = settled_frames % FRAME_SLOTS;
        wrong = 0;
        if (bad_reference) begin
          reference[slot][5][3] = reference[slot][5][3] + 1;
        end
        if (int'(settled_set) != settled_frames % 2) begin
          $error("frame %0d settled in set %0d", settled_frames, settled_set);
          failures++;
        end
        for (int r = 0; r < 768; r++) begin
          for (int s = 0; s < 16; s++) begin
            if (store[settled_set][r][s] !== 16'(reference[slot][r][s])) begin
              if (wrong < 5) begin
                $display("frame %0d row %0d symbol %0d: store %0d, reference %0d",
                         settled_frames, r, s, store[settled_set][r][s], reference[slot][r][s]);
              end
              wrong++;
            end
          end
        end
        if (wrong != 0) begin
          $error("frame %0d: %0d counts differ from the reference", settled_frames, wrong);
          failures++;
        end
        settled_frames <= settled_frames + 1;
      end
    end
  end

  // rate measurement: cycles between two accepted beats of the stream
  int accepted_beats = 0;
  int mark_cycle [2];

  always_ff @(posedge clk) begin
    if (tok_tvalid & tok_tready) begin
      accepted_beats <= accepted_beats + 1;
    end
  end

  task automatic wait_beats(int count);
    while (accepted_beats < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_settled(int frames);
    int limit;
    limit = 0;
    while ((settled_frames < frames) && (limit < 200000)) begin
      @(posedge clk);
      limit++;
    end
    if (settled_frames < frames) begin
      $error("frame %0d never settled", frames - 1);
      failures++;
    end
  endtask

  // traffic classes
  typedef enum int {COEFFICIENT, ONE_WORD, ONE_COUNT, BANK_FILL, BANK_THRASH, UNIFORM} traffic_t;

  function automatic logic [31:0] class_token(traffic_t kind, int position);
    case (kind)
      COEFFICIENT: begin
        int pick;
        pick = $urandom_range(11);
        if (pick < 6) return make_token(3, pick, $urandom_range(3));
        else if (pick < 10) return make_token(7, pick - 6, $urandom_range(1));
        else return make_token(8, pick - 10, $urandom_range(2));
      end
      ONE_WORD: return make_token(0, 200, $urandom_range(7));
      ONE_COUNT: return make_token(0, 57, 5);
      BANK_FILL: return make_token(0, 3 * $urandom_range(15), $urandom_range(7));
      BANK_THRASH: return make_token(0, 3 * (position % 32), $urandom_range(7));
      default: return make_token($urandom_range(2), $urandom_range(255), $urandom_range(15));
    endcase
  endfunction

  real measured_rate [6];

  task automatic rate_run(traffic_t kind, string name, int beats_total, real minimum);
    int start_beat;
    int warm;
    int first_cycle;
    int last_cycle;
    warm = 256;
    start_beat = accepted_beats + beats.size() + int'(tok_tvalid);
    fork
      begin
        begin_frame(16'h0000, 1'b0);
        for (int b = 0; b < beats_total; b++) begin
          frame_beat(class_token(kind, 2 * b), class_token(kind, 2 * b + 1), 2'b11, b == beats_total - 1);
        end
      end
    join_none
    wait_beats(start_beat + 1 + warm);
    first_cycle = cycle;
    wait_beats(start_beat + 1 + beats_total);
    last_cycle = cycle;
    measured_rate[kind] = 2.0 * real'(beats_total - warm) / real'(last_cycle - first_cycle);
    $display("FIGURE token_rate_%s %0.3f", name, measured_rate[kind]);
    if (measured_rate[kind] < minimum) begin
      $error("%s: %0.3f tokens a cycle, below %0.2f", name, measured_rate[kind], minimum);
      failures++;
    end
  endtask

  // random frames with errors, empty frames and partial beats
  task automatic random_frames(int frames);
    for (int f = 0; f < frames; f++) begin
      int length;
      int style;
      logic [15:0] header_bits;
      header_bits = 16'($urandom_range(65535));
      if ($urandom_range(9) != 0) begin
        header_bits[5:4] = 2'($urandom_range(1, 3));
      end
      style = $urandom_range(3);
      length = (style == 0) ? $urandom_range(3) : $urandom_range(1, 600);
      if ((style == 0) && (length == 3)) begin
        begin_frame(header_bits, 1'b1);
        continue;
      end
      begin_frame(header_bits, 1'b0);
      for (int b = 0; b < length; b++) begin
        logic [31:0] token [2];
        logic [1:0] keep;
        for (int i = 0; i < 2; i++) begin
          case (style)
            1: token[i] = make_token($urandom_range(15), $urandom_range(255), $urandom_range(15));
            2: token[i] = make_token($urandom_range(3, 4), $urandom_range(20), $urandom_range(3));
            default: token[i] = class_token(traffic_t'($urandom_range(5)), b * 2 + i);
          endcase
          token[i][31:16] = 16'($urandom_range(65535));
        end
        keep = ($urandom_range(7) == 0) ? 2'($urandom_range(3)) : 2'b11;
        frame_beat(token[0], token[1], keep, (b == length - 1) && ((style != 3) || (length > 300) || (f == frames - 1)));
      end
      if ((style == 3) && (length <= 300) && (f != frames - 1)) begin
        end_unterminated();
      end
      if (length == 0) begin
        frame_beat(32'd0, 32'd0, 2'b00, 1'b1);
      end
    end
  endtask

  string test_name;
  int    seed;

  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      period_ns = period_arg;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    bad_reference = $test$plusargs("bad_reference");

    for (int t = 0; t < 16; t++) begin
      set_map(t, 0, 0, 0);
    end
    set_map(0, 0, 256, 16);
    set_map(1, 256, 256, 16);
    set_map(2, 512, 256, 16);
    set_map(3, 100, 6, 4);
    set_map(4, 700, 100, 16);
    set_map(5, 40, 0, 8);
    set_map(6, 50, 10, 1);
    set_map(7, 106, 4, 2);
    set_map(8, 110, 2, 3);
    set_map(9, 600, 200, 17);
    set_map(10, 767, 1, 16);

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    accept_enable <= 1'b1;

    case (test_name)
      "rates": begin
        rate_run(COEFFICIENT, "coefficient", 4000, 1.99);
        rate_run(ONE_WORD, "one_word", 4000, 1.99);
        rate_run(ONE_COUNT, "one_count", 4000, 1.99);
        rate_run(BANK_FILL, "bank_16_words", 4000, 1.37);
        rate_run(BANK_THRASH, "bank_32_words", 4000, 0.39);
        rate_run(UNIFORM, "uniform", 4000, 0.48);
        wait_settled(generated_frames);
      end
      "saturate": begin
        // saturate one count, evict its word with uniform traffic, then count on it again
        begin_frame(16'h0000, 1'b0);
        for (int b = 0; b < 36000; b++) begin
          frame_beat(make_token(0, 9, 2), make_token(0, 9, (b % 8 == 0) ? 10 : 2), 2'b11, 1'b0);
        end
        for (int b = 0; b < 400; b++) begin
          frame_beat(make_token($urandom_range(1, 2), $urandom_range(255), $urandom_range(15)),
                     make_token($urandom_range(1, 2), $urandom_range(255), $urandom_range(15)), 2'b11, 1'b0);
        end
        for (int b = 0; b < 100; b++) begin
          frame_beat(make_token(0, 9, 2), make_token(0, 9, 2), 2'b11, b == 99);
        end
        wait_settled(generated_frames);
      end
      "refused": begin
        // Row 0 is counted and written back, four dirty words of bank 2 stay cached, and
        // reads of set 0 are then refused while a burst of bank 1 words misses. The four
        // write-backs leave no dirty word while fewer than eight entries are free.
        begin_frame(16'h0000, 1'b0);
        for (int b = 0; b < 4; b++) begin
          frame_beat(make_token(0, 0, 1), make_token(0, 0, 6), 2'b11, 1'b0);
        end
        for (int b = 0; b < 24; b++) begin
          frame_beat(make_token(0, 6 * b + 2, 3), make_token(0, 6 * b + 5, 4), 2'b11, 1'b0);
        end
        while (beats.size() != 0) begin
          @(posedge clk);
        end
        repeat (60) @(posedge clk);
        read_hold[0] = 1'b1;
        for (int b = 0; b < 6; b++) begin
          frame_beat(make_token(0, 6 * b + 1, 2), make_token(0, 6 * b + 4, 5), 2'b11, b == 5);
        end
        repeat (40) @(posedge clk);
        read_hold[0] = 1'b0;
        wait_settled(generated_frames);
      end
      default: begin
        busy_percent = 20;
        bubble_percent = 10;
        random_frames(60);
        wait_settled(generated_frames);
      end
    endcase

    if (counted_error_tokens != expected_error_tokens) begin
      $error("%0d tokens counted in error, expected %0d", counted_error_tokens, expected_error_tokens);
      failures++;
    end
    $display("FIGURE frames %0d", settled_frames);
    $display("FIGURE cycles %0d", cycle);
    if ((failures == 0) && (settled_frames == generated_frames) && (generated_frames > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
