`timescale 1ns / 1ps

module cdfa_lane_tb;

  localparam int MAX_TOKENS = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.476 clk = ~clk;

  // lane ports
  logic         tok_valid;
  logic         tok_ready;
  logic [9:0]   tok_row;
  logic [3:0]   tok_sym;
  logic [4:0]   tok_nsyms;
  logic         tok_start;
  logic         tok_end;
  logic [7:0]   tok_tile;
  logic         enc_start = 1'b0;
  logic [1:0]   enc_primary = 2'd0;
  logic         enc_refresh = 1'b0;
  logic [1:0]   enc_target = 2'd1;
  logic [7:0]   enc_update_tile = 8'd0;
  logic         idle;
  logic         l_wr_valid;
  logic [9:0]   l_wr_row;
  logic [1:0]   l_wr_halves;
  logic [255:0] l_wr_data;
  logic         l_wr_grant;
  logic         l_rd_valid;
  logic [9:0]   l_rd_row;
  logic [1:0]   l_rd_halves;
  logic         l_rd_grant;
  logic         l_rd_rsp_valid = 1'b0;
  logic [255:0] l_rd_rsp_data = '0;
  logic         cs_req_valid;
  logic [9:0]   cs_req_row;
  logic         cs_req_target;
  logic         cs_req_write;
  logic [255:0] cs_req_wdata;
  logic         cs_req_grant;
  logic         cs_rsp_valid = 1'b0;
  logic [255:0] cs_rsp_data = '0;
  logic         byte_valid;
  logic         byte_ready;
  logic [63:0]  byte_data;
  logic [7:0]   byte_keep;
  logic         byte_last;
  logic [7:0]   byte_tile;

  cdfa_lane dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .tok_valid (tok_valid), .tok_ready (tok_ready), .tok_row (tok_row), .tok_sym (tok_sym),
    .tok_nsyms (tok_nsyms), .tok_start (tok_start), .tok_end (tok_end), .tok_tile (tok_tile),
    .enc_start (enc_start), .enc_primary (enc_primary), .enc_refresh (enc_refresh),
    .enc_target (enc_target), .enc_update_tile (enc_update_tile), .idle (idle),
    .l_wr_valid (l_wr_valid), .l_wr_row (l_wr_row), .l_wr_halves (l_wr_halves), .l_wr_data (l_wr_data),
    .l_wr_grant (l_wr_grant), .l_rd_valid (l_rd_valid), .l_rd_row (l_rd_row), .l_rd_halves (l_rd_halves),
    .l_rd_grant (l_rd_grant), .l_rd_rsp_valid (l_rd_rsp_valid), .l_rd_rsp_data (l_rd_rsp_data),
    .cs_req_valid (cs_req_valid), .cs_req_row (cs_req_row), .cs_req_target (cs_req_target),
    .cs_req_write (cs_req_write), .cs_req_wdata (cs_req_wdata), .cs_req_grant (cs_req_grant),
    .cs_rsp_valid (cs_rsp_valid), .cs_rsp_data (cs_rsp_data),
    .byte_valid (byte_valid), .byte_ready (byte_ready), .byte_data (byte_data), .byte_keep (byte_keep),
    .byte_last (byte_last), .byte_tile (byte_tile)
  );

  // memories
  logic [255:0] mem_primary [768];
  logic [255:0] mem_target [768];
  logic [255:0] mem_lane [768];
  int           nsyms_of [768];

  function automatic int bank_of(input int row);
    return row % 3;
  endfunction

  // random controls, renewed every cycle
  int  cs_grant_pct = 100;
  int  l_grant_pct = 100;
  int  byte_ready_pct = 100;
  int  cs_latency_min = 3;
  int  cs_latency_max = 6;
  logic cs_ok = 1'b1;
  logic l_ok = 1'b1;
  logic out_ok = 1'b1;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cs_ok <= ($urandom_range(99) < cs_grant_pct);
    l_ok <= ($urandom_range(99) < l_grant_pct);
    out_ok <= ($urandom_range(99) < byte_ready_pct);
  end

  assign byte_ready = out_ok;

  // store L: write port first, read port loses to a write in the same bank
  assign l_wr_grant = l_wr_valid;
  assign l_rd_grant = l_rd_valid & l_ok & ~(l_wr_valid & (bank_of(int'(l_wr_row)) == bank_of(int'(l_rd_row))));

  logic         l_stage_valid = 1'b0;
  logic [255:0] l_stage_data;

  always @(posedge clk) begin
    if (l_wr_valid && l_wr_grant) begin
      mem_lane[l_wr_row] <= l_wr_data;
    end
    l_stage_valid <= l_rd_valid & l_rd_grant;
    l_stage_data <= mem_lane[l_rd_row];
    l_rd_rsp_valid <= l_stage_valid;
    l_rd_rsp_data <= l_stage_data;
  end

  // context store: reads return in order after a random latency
  assign cs_req_grant = cs_req_valid & cs_ok;

  logic [255:0] cs_queue_data [$];
  longint       cs_queue_time [$];
  int           target_writes = 0;

  always @(posedge clk) begin
    longint ready;
    if (cs_req_valid && cs_req_grant) begin
      if (cs_req_write) begin
        if (!cs_req_target) begin
          $error("write to the primary, row %0d", cs_req_row);
        end
        mem_target[cs_req_row] <= cs_req_wdata;
        target_writes <= target_writes + 1;
      end else begin
        ready = cycle + longint'($urandom_range(cs_latency_max, cs_latency_min)) - 1;
        if (cs_queue_time.size() != 0 && ready < cs_queue_time[$]) begin
          ready = cs_queue_time[$];
        end
        cs_queue_data.push_back(cs_req_target ? mem_target[cs_req_row] : mem_primary[cs_req_row]);
        cs_queue_time.push_back(ready);
      end
    end
    cs_rsp_valid <= 1'b0;
    if (cs_queue_time.size() != 0 && cs_queue_time[0] <= cycle) begin
      cs_rsp_valid <= 1'b1;
      cs_rsp_data <= cs_queue_data.pop_front();
      void'(cs_queue_time.pop_front());
    end
  end

  // reference coder and adaptation
  typedef int row_t [16];

  int bad_reference = 0;

  function automatic row_t row_of(input logic [255:0] data);
    row_t r;
    for (int i = 0; i < 16; i++) begin
      r[i] = int'(data[16*i +: 16]);
    end
    return r;
  endfunction

  function automatic void adapt(ref row_t r, input int s, input int n);
    int count;
    int rate;
    count = r[15];
    rate = 3 + ((count > 15) ? 1 : 0) + ((count > 31) ? 1 : 0) + ((n >= 4) ? 2 : 1);
    if (bad_reference != 0 && count == 7) begin
      rate = rate + 1;
    end
    for (int i = 0; i < n - 1; i++) begin
      if (i < s) begin
        r[i] = r[i] + ((32768 - r[i]) >> rate);
      end else begin
        r[i] = r[i] - (r[i] >> rate);
      end
    end
    if (count < 32) begin
      r[15] = count + 1;
    end
  endfunction

  longint ref_low;
  longint ref_rng;
  int     ref_cnt;
  int     ref_values [$];

  function automatic int bit_length(input longint v);
    int b = 0;
    while (v != 0) begin
      b++;
      v = v >> 1;
    end
    return b;
  endfunction

  function automatic void ref_encode(input int fl, input int fh, input int s, input int n);
    longint a;
    longint u;
    longint v;
    longint m;
    int big_n;
    int d;
    int c;
    int t;
    big_n = n - 1;
    a = ref_rng >> 8;
    v = ((a * (fh >> 6)) >> 1) + 4 * (big_n - s);
    if (s == 0) begin
      u = ref_rng;
    end else begin
      u = ((a * (fl >> 6)) >> 1) + 4 * (big_n - s + 1);
    end
    ref_low = ref_low + (ref_rng - u);
    ref_rng = u - v;
    d = 16 - bit_length(ref_rng);
    c = ref_cnt;
    t = c + d;
    if (t >= 0) begin
      c = c + 16;
      m = (longint'(1) << c) - 1;
      if (t >= 8) begin
        ref_values.push_back(int'(ref_low >> c));
        ref_low = ref_low & m;
        c = c - 8;
        m = m >> 8;
      end
      ref_values.push_back(int'(ref_low >> c));
      t = c + d - 24;
      ref_low = ref_low & m;
    end
    ref_low = ref_low << d;
    ref_rng = ref_rng << d;
    ref_cnt = t;
  endfunction

  function automatic void ref_flush();
    longint e;
    longint m;
    longint nmask;
    int c;
    int t;
    c = ref_cnt;
    t = c + 10;
    m = 'h3FFF;
    e = ((ref_low + m) & ~m) | (m + 1);
    if (t > 0) begin
      nmask = (longint'(1) << (c + 16)) - 1;
      do begin
        ref_values.push_back(int'(e >> (c + 16)));
        e = e & nmask;
        t = t - 8;
        c = c - 8;
        nmask = nmask >> 8;
      end while (t > 0);
    end
  endfunction

  // tokens, expected bytes and expected target rows
  typedef struct packed {
    logic [9:0] row;
    logic [3:0] sym;
    logic [4:0] nsyms;
    logic       start;
    logic       last;
    logic [7:0] tile;
    logic       measured;
  } token_t;

  token_t token_list [MAX_TOKENS];
  int     token_total = 0;
  int     token_next = 0;
  logic   token_gate = 1'b1;

  typedef byte unsigned byte_list_t [$];
  byte_list_t expect_bytes [$];
  int         expect_tiles [$];
  logic [255:0] expect_target [int];

  int row_pick [$];

  task automatic open_tile();
    ref_low = 0;
    ref_rng = 32768;
    ref_cnt = -9;
    ref_values.delete();
  endtask

  task automatic code_symbol(ref row_t state [int], input int row, input int s, input int n, input int tile,
                             input bit start, input bit last);
    row_t r;
    int fl;
    int fh;
    if (!state.exists(row)) begin
      r = row_of(mem_primary[row]);
      r[15] = 0;
      state[row] = r;
    end
    r = state[row];
    fl = (s == 0) ? 32768 : r[s - 1];
    fh = (s == 15) ? 0 : r[s];
    ref_encode(fl, fh, s, n);
    adapt(r, s, n);
    state[row] = r;
    token_list[token_total] = '{row: 10'(row), sym: 4'(s), nsyms: 5'(n), start: start, last: last, tile: 8'(tile),
                                measured: 1'b0};
    token_total++;
  endtask

  task automatic close_tile(input int tile);
    byte_list_t out;
    int carry;
    ref_flush();
    out = {};
    for (int i = 0; i < ref_values.size(); i++) begin
      out.push_back(8'(ref_values[i]));
    end
    carry = 0;
    for (int i = ref_values.size() - 1; i >= 0; i--) begin
      carry = ref_values[i] + carry;
      out[i] = 8'(carry);
      carry = carry >> 8;
    end
    expect_bytes.push_back(out);
    expect_tiles.push_back(tile);
  endtask

  task automatic add_tile(input int tile, input int rows [$], input int length, input bit update, input int repeat_pct,
                          input bit rotate = 1'b0);
    row_t state [int];
    int row;
    int s;
    int n;
    open_tile();
    row = rows[$urandom_range(rows.size() - 1)];
    for (int k = 0; k < length; k++) begin
      if (k != 0 && $urandom_range(99) >= repeat_pct) begin
        row = rows[$urandom_range(rows.size() - 1)];
      end
      if (rotate) begin
        row = rows[k % rows.size()];
      end
      n = nsyms_of[row];
      if ($urandom_range(3) == 0) begin
        s = $urandom_range(n - 1);
      end else begin
        s = $urandom_range(n > 2 ? 1 : 0);
      end
      code_symbol(state, row, s, n, tile, k == 0, k == length - 1);
    end
    close_tile(tile);
    if (update) begin
      foreach (state[key]) begin
        logic [255:0] word;
        word = '0;
        for (int i = 0; i < 15; i++) begin
          word[16*i +: 15] = 15'(state[key][i]);
        end
        word[245:240] = 6'(state[key][15]);
        expect_target[key] = word;
      end
    end
  endtask

  task automatic add_tile_in_order(input int tile, input int order [$]);
    row_t state [int];
    int n;
    open_tile();
    for (int k = 0; k < order.size(); k++) begin
      n = nsyms_of[order[k]];
      code_symbol(state, order[k], $urandom_range(n - 1), n, tile, k == 0, k == order.size() - 1);
    end
    close_tile(tile);
  endtask

  logic spaced = 1'b0;
  int   hold_at = -1;

  assign tok_valid = token_gate & (token_next < token_total) & (token_next != hold_at) & (~spaced | (cycle % 8 == 0));
  assign tok_row = token_list[token_next].row;
  assign tok_sym = token_list[token_next].sym;
  assign tok_nsyms = token_list[token_next].nsyms;
  assign tok_start = token_list[token_next].start;
  assign tok_end = token_list[token_next].last;
  assign tok_tile = token_list[token_next].tile;

  // rate monitor over measured tokens
  longint offered_cycles = 0;
  longint taken = 0;

  always @(posedge clk) begin
    if (tok_valid && token_list[token_next].measured) begin
      offered_cycles <= offered_cycles + 1;
      if (tok_ready) begin
        taken <= taken + 1;
      end
    end
    if (tok_valid && tok_ready) begin
      token_next <= token_next + 1;
    end
  end

  // The coder takes op_flush only with op_valid, and the cache raises op_flush only with
  // op_valid, so the coder's gate of one by the other has no state in which it decides.
  always @(posedge clk) begin
    if (!rst && dut.op_flush && !dut.op_valid) begin
      $error("op_flush without op_valid");
      errors++;
    end
  end

  // issue latency of spaced tokens, seen at the coder's operation input because no port shows issue
  longint spaced_taken [$];
  longint latency_min = 0;
  longint latency_max = 0;
  int     latency_count = 0;

  always @(posedge clk) begin
    if (spaced && tok_valid && tok_ready) begin
      spaced_taken.push_back(cycle);
    end
    if (spaced && dut.op_valid && !dut.op_flush && spaced_taken.size() != 0) begin
      longint latency;
      latency = cycle - spaced_taken.pop_front();
      if (latency_count == 0 || latency < latency_min) latency_min = latency;
      if (latency_count == 0 || latency > latency_max) latency_max = latency;
      latency_count++;
    end
  end

  // White-box check: a victim taken out of order moves the stall rates only within the
  // spread that the seeds give, so the choice is judged on the cache's own way states.
  // The bank of a way comes from its tag, and the last resort of the order is not checked.
  int victim_checks = 0;
  int victim_faults = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_cache.allocate) begin
      logic [7:0] free;
      logic [7:0] spare;
      logic [7:0] other;
      logic [7:0] unused;
      logic [7:0] classes [5];
      logic [7:0] first;
      free = ~dut.u_cache.way_valid & ~dut.u_cache.way_pending & ~dut.u_cache.way_drain;
      spare = dut.u_cache.way_valid & ~dut.u_cache.needed & (~dut.u_cache.way_dirty | {8{dut.u_cache.room}});
      unused = ~dut.u_cache.way_used;
      for (int w = 0; w < 8; w++) begin
        other[w] = bank_of(int'(dut.u_cache.way_tag[w])) != bank_of(int'(dut.u_cache.pick_row));
      end
      classes[0] = free;
      classes[1] = spare & other & unused;
      classes[2] = spare & unused;
      classes[3] = spare & other;
      classes[4] = spare;
      first = '0;
      for (int c = 4; c >= 0; c--) begin
        if (classes[c] != '0) first = classes[c];
      end
      victim_checks++;
      if (first != '0 && (dut.u_cache.victim & first) == '0) begin
        if (victim_faults < 4) begin
          $error("victim %b outside the first class %b (row %0d)", dut.u_cache.victim, first, dut.u_cache.pick_row);
        end
        victim_faults++;
        errors++;
      end
    end
  end

  // A chosen row that every allocation condition allows must get its way in that cycle, and
  // only a write of the same row in the eviction stage or the write-back queue may hold it.
  // One read a cycle late changes no rate or result, so the rule is judged on the cache's
  // own state.
  int allocate_judged = 0;
  int allocate_judged_evict = 0;
  int allocate_judged_wbq = 0;
  int allocate_faults = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_cache.pick_valid) begin
      logic to_l;
      int   l_reads;
      int   cs_queued;
      int   cs_reads;
      logic port_room;
      logic dirty_allowed;
      logic [7:0] free;
      logic [7:0] unneeded;
      logic victim_exists;
      logic evict_same;
      logic wbq_same;
      logic wbq_granted;
      logic may_allocate;

      // An L read is counted until its data return, the stricter reading of the limit, so a
      // cycle that only the looser reading allows is not judged.
      to_l = dut.u_cache.pick_known & ~dut.u_cache.update;
      l_reads = int'(dut.u_cache.lq_count) + int'(dut.u_cache.lpipe_valid[0]) + int'(dut.u_cache.lpipe_valid[1]);
      cs_queued = int'(dut.u_cache.csq_count);
      cs_reads = cs_queued + int'(dut.u_cache.csp_count);
      port_room = to_l ? (l_reads < 2) : (cs_queued < 2 && cs_reads < 4);

      // any victim of the order, clean while a write or a drain is left
      dirty_allowed = ~dut.u_cache.evict_valid & ~dut.u_cache.wbq_valid & ~dut.u_cache.drain;
      free = ~dut.u_cache.way_valid & ~dut.u_cache.way_pending & ~dut.u_cache.way_drain;
      unneeded = dut.u_cache.way_valid & ~dut.u_cache.needed_ahead & (~dut.u_cache.way_dirty | {8{dirty_allowed}});
      victim_exists = (free != '0) || (unneeded != '0);

      // writes of the chosen row still to be granted
      evict_same = dut.u_cache.evict_valid && dut.u_cache.evict_row == dut.u_cache.pick_row;
      wbq_same = dut.u_cache.wbq_valid && dut.u_cache.wbq_row == dut.u_cache.pick_row;
      wbq_granted = (l_wr_valid && l_wr_grant) || (cs_req_valid && cs_req_grant && cs_req_write);

      may_allocate = dut.u_cache.tile_open & ~dut.u_cache.issue_end & port_room & victim_exists;

      if (may_allocate && !evict_same && !wbq_same) begin
        allocate_judged++;
        if (dut.u_cache.evict_valid) allocate_judged_evict++;
        if (dut.u_cache.wbq_valid) allocate_judged_wbq++;
        if (!dut.u_cache.allocate) begin
          if (allocate_faults < 4) begin
            $error("row %0d allowed but not allocated (eviction stage %0d row %0d, write-back queue %0d row %0d)",
                   dut.u_cache.pick_row, dut.u_cache.evict_valid, dut.u_cache.evict_row, dut.u_cache.wbq_valid,
                   dut.u_cache.wbq_row);
          end
          allocate_faults++;
          errors++;
        end
      end

      if (dut.u_cache.allocate && (evict_same || (wbq_same && !wbq_granted))) begin
        if (allocate_faults < 4) begin
          $error("row %0d allocated before its write was granted", dut.u_cache.pick_row);
        end
        allocate_faults++;
        errors++;
      end
    end
  end

  // cycle in which each tile's last token is taken
  longint end_taken [int];

  always @(posedge clk) begin
    if (tok_valid && tok_ready && tok_end) begin
      end_taken[int'(tok_tile)] = cycle;
    end
  end

  // byte checker
  byte_list_t got;
  int tiles_checked = 0;
  longint bytes_checked = 0;

  always @(posedge clk) begin
    if (!rst && byte_valid && byte_ready) begin
      for (int j = 0; j < 8; j++) begin
        if (byte_keep[j]) begin
          got.push_back(byte_data[8*j +: 8]);
        end
      end
      if (byte_keep == 8'd0 || (byte_keep & (byte_keep + 8'd1)) != 8'd0) begin
        $error("keep not contiguous: %b", byte_keep);
        errors++;
      end
      if (!byte_last && byte_keep != 8'hFF) begin
        $error("short beat before the last");
        errors++;
      end
      if (byte_last) begin
        if (expect_bytes.size() == 0) begin
          $error("unexpected tile %0d", byte_tile);
          errors++;
        end else begin
          byte_list_t want;
          int tile;
          want = expect_bytes.pop_front();
          tile = expect_tiles.pop_front();
          if (tile != int'(byte_tile)) begin
            $error("tile %0d, expected %0d", byte_tile, tile);
            errors++;
          end
          if (want.size() != got.size()) begin
            $error("tile %0d: %0d bytes, expected %0d", tile, got.size(), want.size());
            errors++;
          end else begin
            for (int i = 0; i < want.size(); i++) begin
              if (want[i] != got[i]) begin
                $error("tile %0d byte %0d: %02x, expected %02x", tile, i, got[i], want[i]);
                errors++;
                break;
              end
            end
          end
          bytes_checked += want.size();
          tiles_checked++;
        end
        got = {};
      end
    end
  end

  // phases
  task automatic wait_done(input string name);
    longint start;
    start = cycle;
    while (token_next < token_total || expect_bytes.size() != 0 || !idle) begin
      @(posedge clk);
      if (cycle - start > 2000000) begin
        $error("%s: no progress (tokens %0d of %0d, tiles left %0d, idle %0d)", name, token_next, token_total,
               expect_bytes.size(), idle);
        errors++;
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_target(input string name);
    int bad = 0;
    foreach (expect_target[key]) begin
      if (mem_target[key] !== expect_target[key]) begin
        if (bad < 4) begin
          $error("%s: target row %0d differs", name, key);
        end
        bad++;
      end
    end
    errors += bad;
    $display("%s: %0d target rows checked, %0d wrong", name, expect_target.size(), bad);
    expect_target.delete();
  endtask

  // the window opens once every row of the tile has been touched, so that first touches stay out
  task automatic measure(input string name, input int first, input int last);
    int seen [int];
    int open_at;
    open_at = first;
    for (int k = first; k < last; k++) begin
      if (!seen.exists(int'(token_list[k].row))) begin
        seen[int'(token_list[k].row)] = 1;
        open_at = k;
      end
    end
    if (name != "first touches") begin
      first = (open_at + 16 > first + 64) ? open_at + 16 : first + 64;
    end
    for (int k = first; k < last; k++) begin
      token_list[k].measured = 1'b1;
    end
  endtask

  function automatic void random_primary();
    for (int r = 0; r < 768; r++) begin
      int n;
      int level;
      logic [255:0] word;
      n = 2 + (r * 7) % 15;
      nsyms_of[r] = n;
      word = '0;
      level = 32768;
      for (int i = 0; i < n - 1; i++) begin
        level = level - 1 - $urandom_range((level - 1) / (n - i));
        if (level < 0) begin
          level = 0;
        end
        word[16*i +: 16] = 16'(level);
      end
      word[255:240] = 16'($urandom_range(65535));
      mem_primary[r] = word;
      for (int j = 0; j < 8; j++) begin
        mem_target[r][32*j +: 32] = $urandom;
        mem_lane[r][32*j +: 32] = $urandom;
      end
    end
  endfunction

  function automatic void rows_in(ref int list [$], input int bank_mask, input int count, input int seed);
    list = {};
    for (int r = seed; list.size() < count; r = (r + 37) % 768) begin
      if (bank_mask[bank_of(r)]) begin
        list.push_back(r);
      end
    end
  endfunction

  real rate;
  int  list [$];
  int  errors_before;

  task automatic check_floor(input string name, input real measured, input real floor);
    if (measured < floor) begin
      $error("%s: %0.4f symbols a cycle, below %0.2f", name, measured, floor);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("bad_reference")) begin
      bad_reference = 1;
    end
    random_primary();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    if (!idle) begin
      $error("not idle after reset");
      errors++;
    end

    // back-to-back symbols on one row, and the next tile starting on that row
    list = {5};
    add_tile(1, list, 300, 0, 100);
    add_tile(2, list, 1, 0, 100);
    add_tile(3, list, 50, 0, 100);
    wait_done("same row");

    // misses on all banks, write-back to L and re-reads
    rows_in(list, 7, 30, 11);
    add_tile(4, list, 2000, 0, 30);
    rows_in(list, 1, 14, 3);
    add_tile(5, list, 1000, 0, 20);
    wait_done("all banks");

    // the update tile works in the target, the tiles around it in L
    enc_refresh <= 1'b1;
    enc_update_tile <= 8'd7;
    rows_in(list, 7, 20, 100);
    add_tile(6, list, 500, 0, 40);
    add_tile(7, list, 1500, 1, 40);
    add_tile(8, list, 500, 0, 40);
    wait_done("update tile");
    check_target("update tile");
    enc_refresh <= 1'b0;

    // random tiles under random stalls on every port
    cs_grant_pct = 60;
    l_grant_pct = 70;
    byte_ready_pct = 50;
    cs_latency_max = 12;
    for (int t = 0; t < 24; t++) begin
      rows_in(list, 1 + $urandom_range(6), 1 + $urandom_range(24), $urandom_range(767));
      add_tile(16 + t, list, 1 + $urandom_range(400), 0, $urandom_range(90));
    end
    wait_done("random");
    enc_refresh <= 1'b1;
    enc_update_tile <= 8'd50;
    rows_in(list, 7, 16, 500);
    add_tile(49, list, 300, 0, 50);
    add_tile(50, list, 800, 1, 50);
    add_tile(51, list, 2, 0, 50);
    wait_done("random update");
    check_target("random update");
    enc_refresh <= 1'b0;
    cs_grant_pct = 100;
    l_grant_pct = 100;
    byte_ready_pct = 100;
    cs_latency_max = 6;

    // the update tile closes like an ordinary tile: its drain runs behind the next tile,
    // which must take its tokens as fast after it as after an ordinary tile with the same rows
    for (int r = 0; r < 12; r++) begin
      int rows_next [$];
      longint span_ordinary;
      longint span_update;
      int     allowance;
      cs_grant_pct = (r < 6) ? 100 : 50 + 8 * (r - 6);
      enc_refresh <= 1'b1;
      enc_update_tile <= 8'(131 + 4 * r);
      rows_in(list, 7, 4, 53 * r + 9);
      rows_in(rows_next, 7, 2, (53 * r + 400) % 768);
      add_tile(130 + 4 * r, list, 200, 0, 30);
      add_tile(200 + 4 * r, rows_next, 60, 0, 50);
      add_tile(131 + 4 * r, list, 200, 1, 30);
      add_tile(201 + 4 * r, rows_next, 60, 0, 50);
      wait_done("update drain");
      check_target("update drain");
      span_ordinary = end_taken[200 + 4 * r] - end_taken[130 + 4 * r];
      span_update = end_taken[201 + 4 * r] - end_taken[131 + 4 * r];
      $display("update drain %0d: next tile taken in %0d cycles, %0d after an ordinary tile", r, span_update,
               span_ordinary);
      // under random grants the two tiles see different draws, which move their spans apart by up
      // to seven cycles either way
      allowance = (cs_grant_pct == 100) ? 2 : 8;
      if (span_update > span_ordinary + allowance) begin
        $error("update drain %0d: next tile took %0d cycles after the update tile, %0d after an ordinary tile",
               r, span_update, span_ordinary);
        errors++;
      end
    end

    // update tiles, each followed by a tile short enough to end during the drain
    for (int r = 0; r < 12; r++) begin
      cs_grant_pct = 40 + 5 * r;
      enc_update_tile <= 8'(100 + 2 * r);
      rows_in(list, 7, 8, 41 * r + 5);
      add_tile(100 + 2 * r, list, 300, 1, 30);
      add_tile(101 + 2 * r, list, 1 + (r % 3), 0, 50);
      wait_done("short after update");
      check_target("short after update");
    end
    enc_refresh <= 1'b0;
    cs_grant_pct = 100;

    // the next tile opens on the row that the update tile ended on, while that row drains
    enc_refresh <= 1'b1;
    for (int r = 0; r < 6; r++) begin
      cs_grant_pct = 50 + 10 * r;
      enc_update_tile <= 8'(140 + 3 * r);
      list = {5 + 3 * r};
      add_tile(140 + 3 * r, list, 120, 1, 100);
      add_tile(141 + 3 * r, list, 1 + (r % 2), 0, 100);
      add_tile(142 + 3 * r, list, 40, 0, 100);
      wait_done("same row draining");
      check_target("same row draining");
    end
    cs_grant_pct = 100;

    // a core reset while the drain runs behind the next tile
    for (int r = 0; r < 4; r++) begin
      int writes_at_reset;
      longint waited;
      enc_update_tile <= 8'(170 + 2 * r);
      rows_in(list, 7, 8, 61 * r + 13);
      add_tile(170 + 2 * r, list, 160, 1, 0, 1'b1);
      add_tile(171 + 2 * r, list, 80, 0, 30);
      waited = 0;
      while (!(dut.u_cache.drain && dut.u_cache.tile_open) && waited < 100000) begin
        @(posedge clk);
        waited++;
      end
      repeat (r) @(posedge clk);
      $display("reset in the drain %0d: reset in cycle %0d, drain %0d, wbq %0d, tile %0d open", r, cycle,
               dut.u_cache.drain, dut.u_cache.wbq_valid, dut.u_cache.look_tile[0]);
      rst <= 1'b1;
      repeat (16) @(posedge clk);
      token_next = token_total;
      expect_bytes.delete();
      expect_tiles.delete();
      expect_target.delete();
      got = {};
      cs_queue_data.delete();
      cs_queue_time.delete();
      writes_at_reset = target_writes;
      rst <= 1'b0;
      @(posedge clk);
      #0.1;
      if (!idle || cs_req_valid || l_wr_valid || l_rd_valid) begin
        $error("reset in the drain %0d: first cycle after reset: idle %0d cs %0d l_wr %0d l_rd %0d", r, idle, cs_req_valid,
               l_wr_valid, l_rd_valid);
        errors++;
      end
      rows_in(list, 7, 6, 200 + r);
      add_tile(190 + r, list, 100, 0, 40);
      wait_done("after reset in the drain");
      if (target_writes != writes_at_reset) begin
        $error("reset in the drain %0d: %0d target writes after the reset", r, target_writes - writes_at_reset);
        errors++;
      end
      $display("reset in the drain %0d: tile after the reset checked, %0d target writes after the reset", r,
               target_writes - writes_at_reset);
    end

    // an update tile number repeated at once, which the cases exclude: the later tile's
    // row must still win in the target
    for (int r = 0; r < 4; r++) begin
      int again [$];
      enc_update_tile <= 8'(180 + r);
      rows_in(list, 7, 8, 97 * r + 21);
      again = {list[7 - r]};
      add_tile(180 + r, list, 160, 1, 0, 1'b1);
      add_tile(180 + r, again, 2, 1, 100);
      wait_done("repeated update");
      check_target("repeated update");
    end
    enc_refresh <= 1'b0;

    // full rate: coefficient traffic on eight rows over all banks
    rows_in(list, 7, 8, 200);
    offered_cycles = 0;
    taken = 0;
    begin
      int first;
      first = token_total;
      add_tile(60, list, 4000, 0, 50);
      measure("full rate", first, token_total);
    end
    wait_done("full rate");
    rate = real'(taken) / real'(offered_cycles);
    $display("FIGURE lane_rate_full %0.4f (%0d symbols in %0d cycles)", rate, taken, offered_cycles);
    if (taken != offered_cycles) begin
      $error("full-rate traffic below one symbol a cycle");
      errors++;
    end

    // stalling: twelve rows of one bank, drawn at random
    rows_in(list, 1, 12, 0);
    offered_cycles = 0;
    taken = 0;
    begin
      int first;
      first = token_total;
      add_tile(61, list, 2000, 0, 0);
      measure("one bank", first, token_total);
    end
    wait_done("one bank");
    rate = real'(taken) / real'(offered_cycles);
    $display("FIGURE lane_rate_one_bank %0.4f", rate);
    check_floor("one bank", rate, 0.95);

    // stalling: sixteen rows over all banks, drawn at random
    rows_in(list, 7, 16, 300);
    offered_cycles = 0;
    taken = 0;
    begin
      int first;
      first = token_total;
      add_tile(62, list, 2000, 0, 0);
      measure("sixteen rows", first, token_total);
    end
    wait_done("sixteen rows");
    rate = real'(taken) / real'(offered_cycles);
    $display("FIGURE lane_rate_sixteen_rows %0.4f", rate);
    check_floor("sixteen rows", rate, 0.85);

    // stalling: the same sixteen rows taken in turn
    offered_cycles = 0;
    taken = 0;
    begin
      int first;
      first = token_total;
      add_tile(63, list, 2000, 0, 0, 1'b1);
      measure("rotation", first, token_total);
    end
    wait_done("rotation");
    rate = real'(taken) / real'(offered_cycles);
    $display("FIGURE lane_rate_rotation %0.4f", rate);
    check_floor("rotation", rate, 0.49);

    // stalling: first touches while the other lane takes half of the context store
    cs_grant_pct = 50;
    offered_cycles = 0;
    taken = 0;
    begin
      int first;
      first = token_total;
      for (int t = 0; t < 40; t++) begin
        rows_in(list, 7, 6, $urandom_range(767));
        add_tile(64 + t, list, 40, 0, 50);
      end
      measure("first touches", first, token_total);
    end
    wait_done("first touches");
    rate = real'(taken) / real'(offered_cycles);
    $display("FIGURE lane_rate_first_touch %0.4f (tiles of 40 symbols on 6 rows, half the grants)", rate);
    check_floor("first touches", rate, 0.94);
    cs_grant_pct = 100;

    // late first touches in every row group: eight rows coded, then first touched again
    // by the next tile only after 40 symbols elsewhere
    errors_before = errors;
    for (int g = 0; g < 24; g++) begin
      int order [$];
      int other;
      other = (g == 0) ? 700 : 5;
      order = {};
      for (int k = 0; k < 32; k++) order.push_back(32 * g + 3 * (k % 8));
      add_tile_in_order(220 + 2 * (g % 16), order);
      order = {};
      for (int k = 0; k < 40; k++) order.push_back(other);
      for (int k = 0; k < 32; k++) order.push_back(32 * g + 3 * (k % 8));
      add_tile_in_order(221 + 2 * (g % 16), order);
      wait_done("late first touch");
    end
    $display("late first touch: 48 tiles, errors %0d", errors - errors_before);

    // spaced symbols on resident rows issue with one latency whichever way holds the row
    begin
      int order [$];
      int rows [8] = '{10, 11, 12, 13, 14, 15, 16, 17};
      order = {};
      for (int k = 0; k < 16; k++) order.push_back(rows[k % 8]);
      for (int k = 0; k < 64; k++) order.push_back(rows[(5 * k) % 8]);
      hold_at = token_total + 16;
      add_tile_in_order(250, order);
      while (token_next != hold_at) @(posedge clk);
      repeat (40) @(posedge clk);
      spaced <= 1'b1;
      hold_at <= -1;
      wait_done("spaced");
      spaced <= 1'b0;
      $display("spaced: %0d symbols, issue latency %0d to %0d cycles", latency_count, latency_min, latency_max);
      if (latency_count != 64 || latency_min != latency_max) begin
        $error("spaced: issue latency of resident rows from %0d to %0d cycles over %0d symbols", latency_min,
               latency_max, latency_count);
        errors++;
      end
    end

    $display("victim order: %0d allocations checked, %0d out of order", victim_checks, victim_faults);
    $display("allocation: %0d picks judged, %0d with another row in the eviction stage, %0d with another row queued, %0d faults",
             allocate_judged, allocate_judged_evict, allocate_judged_wbq, allocate_faults);
    if (allocate_judged_evict == 0) begin
      $error("allocation: no pick judged with another row in the eviction stage");
      errors++;
    end
    $display("tiles %0d, bytes %0d, target writes %0d, errors %0d", tiles_checked, bytes_checked, target_writes, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
