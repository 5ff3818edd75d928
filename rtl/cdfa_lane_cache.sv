module cdfa_lane_cache #(
  parameter int WAYS = 8,
  parameter int LOOK = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [9:0]   tok_row,
  input  logic [3:0]   tok_sym,
  input  logic [4:0]   tok_nsyms,
  input  logic         tok_end,
  input  logic [7:0]   tok_tile,

  input  logic         enc_refresh,
  input  logic [7:0]   enc_update_tile,

  input  logic         issue_allow,
  output logic         op_valid,
  output logic         op_flush,
  output logic [3:0]   op_sym,
  output logic [4:0]   op_nsyms,
  output logic [15:0]  op_fl,
  output logic [14:0]  op_fh,
  output logic [7:0]   op_tile,

  output logic         l_wr_valid,
  output logic [9:0]   l_wr_row,
  output logic [1:0]   l_wr_halves,
  output logic [255:0] l_wr_data,
  input  logic         l_wr_grant,
  output logic         l_rd_valid,
  output logic [9:0]   l_rd_row,
  output logic [1:0]   l_rd_halves,
  input  logic         l_rd_grant,
  input  logic [255:0] l_rd_rsp_data,

  output logic         cs_req_valid,
  output logic [9:0]   cs_req_row,
  output logic         cs_req_target,
  output logic         cs_req_write,
  output logic [255:0] cs_req_wdata,
  input  logic         cs_req_grant,
  input  logic         cs_rsp_valid,
  input  logic [255:0] cs_rsp_data,

  output logic         busy
);

  import cdfa_pkg::ROWS;

  localparam int WAY_BITS = $clog2(WAYS);
  localparam int LOOK_BITS = $clog2(LOOK + 1);
  localparam int SLOTS = 15;

  // lookahead of queued tokens, head in entry 0
  logic [LOOK_BITS-1:0] look_count;
  logic [LOOK-1:0]      look_valid;
  logic [9:0]           look_row [LOOK];
  logic [3:0]           look_sym [LOOK];
  logic [4:0]           look_nsyms [LOOK];
  logic [LOOK-1:0]      look_end;
  logic [7:0]           look_tile [LOOK];
  logic [LOOK-1:0]      look_known;
  logic [1:0]           look_bank [LOOK];

  // ways
  logic [14:0]          way_slot [WAYS][SLOTS];
  logic [5:0]           way_count [WAYS];
  logic [9:0]           way_tag [WAYS];
  logic [1:0]           way_bank [WAYS];
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_pending;
  logic [WAYS-1:0]      way_dirty;
  logic [WAYS-1:0]      way_used;
  logic [WAYS-1:0]      way_next;
  logic [WAYS-1:0]      way_drain;

  // rows written to this tile's own copy (L, or the target for the update tile)
  logic [ROWS-1:0]      row_known;

  // tile state
  logic                 tile_open;
  logic                 update;
  logic                 drain;
  logic                 flush_pending;

  // eviction stage and write-back queue
  logic                 evict_valid;
  logic [9:0]           evict_row;
  logic [1:0]           evict_bank;
  logic                 evict_target;
  logic                 wbq_valid;
  logic                 wbq_target;
  logic [9:0]           wbq_row;
  logic [1:0]           wbq_bank;
  logic [14:0]          wbq_slot [SLOTS];
  logic [5:0]           wbq_cnt;

  // read requests and returns
  logic [1:0]           lq_count;
  logic                 lq_head;
  logic                 lq_tail;
  logic [9:0]           lq_row [2];
  logic [WAY_BITS-1:0]  lq_way [2];
  logic                 lpipe_valid [2];
  logic [WAY_BITS-1:0]  lpipe_way [2];

  logic [1:0]           csq_count;
  logic                 csq_head;
  logic                 csq_tail;
  logic [9:0]           csq_row [2];
  logic                 csq_target [2];
  logic [WAY_BITS-1:0]  csq_way [2];
  logic [2:0]           csp_count;
  logic [1:0]           csp_head;
  logic [1:0]           csp_tail;
  logic [WAY_BITS-1:0]  csp_way [4];
  logic                 csp_zero [4];
  logic                 lock_read;
  logic                 lock_write;

  always_comb begin
    for (int j = 0; j < LOOK; j++) begin
      look_valid[j] = (LOOK_BITS'(j) < look_count);
    end
  end

  // entries of the open tile, and of the tile after it
  logic [LOOK-1:0] in_tile;
  logic [LOOK-1:0] in_next;

  always_comb begin
    in_tile[0] = 1'b1;
    in_next[0] = 1'b0;
    for (int j = 1; j < LOOK; j++) begin
      in_tile[j] = in_tile[j-1] & ~look_end[j-1];
      in_next[j] = (in_tile[j-1] & look_end[j-1]) | (in_next[j-1] & ~look_end[j-1]);
    end
  end

  // tag match of every lookahead entry against the ways of its own tile
  logic [WAYS-1:0] match [LOOK];
  logic [LOOK-1:0] present;
  logic [WAYS-1:0] needed;
  logic [WAYS-1:0] hit_way;
  logic            hit;
  logic [WAYS-1:0] head_equal;

  always_comb begin
    needed = '0;
    for (int j = 0; j < LOOK; j++) begin
      for (int w = 0; w < WAYS; w++) begin
        match[j][w] = look_valid[j] & (way_valid[w] | way_pending[w]) & (way_tag[w] == look_row[j])
                    & (way_next[w] == in_next[j]);
      end
      present[j] = |match[j];
      needed = needed | match[j];
    end
    hit_way = head_equal & way_valid;
    hit = |hit_way;
  end

  // issue
  logic begin_tile;
  logic issue;
  logic issue_end;
  logic flush_issue;

  logic update_next;

  // an update tile waits for an earlier drain, which would otherwise overwrite its rows in the target
  assign update_next = enc_refresh & (look_tile[0] == enc_update_tile);
  assign begin_tile = ~tile_open & ~(drain & update_next) & (~flush_pending | flush_issue) & look_valid[0];
  assign issue = tile_open & look_valid[0] & hit & issue_allow;
  assign issue_end = issue & look_end[0];
  assign flush_issue = flush_pending & issue_allow;

  // row of the head, selected by the hit
  logic [WAYS-1:0] read_way [SLOTS];
  logic [14:0] row [SLOTS];
  logic [5:0]  row_count;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      row[i] = '0;
      for (int w = 0; w < WAYS; w++) begin
        row[i] = row[i] | (way_slot[w][i] & {15{read_way[i][w]}});
      end
    end
    row_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      row_count = row_count | (way_count[w] & {6{read_way[0][w]}});
    end
  end

  // slot selection
  logic [3:0]  head_sym;
  logic [4:0]  head_nsyms;
  logic [15:0] bound_low [16];
  logic [14:0] bound_high [16];

  assign head_sym = look_sym[0];
  assign head_nsyms = look_nsyms[0];

  always_comb begin
    bound_low[0] = 16'h8000;
    for (int i = 1; i < 16; i++) begin
      bound_low[i] = {1'b0, row[i-1]};
    end
    for (int i = 0; i < 15; i++) begin
      bound_high[i] = row[i];
    end
    bound_high[15] = '0;
  end

  // adaptation
  logic [2:0]  rate;
  logic [14:0] adapted [SLOTS];
  logic [5:0]  adapted_count;
  logic [SLOTS-1:0] rise;
  logic [SLOTS-1:0] hold;
  logic [SLOTS-1:0] fall;
  logic [15:0] distance [SLOTS];
  logic [14:0] step [SLOTS];

  // one shifter and one adder a slot: a falling boundary adds the complement of its step plus one
  always_comb begin
    rate = 3'd4 + 3'(row_count > 6'd15) + 3'(row_count > 6'd31) + 3'(head_nsyms > 5'd3);
    for (int i = 0; i < SLOTS; i++) begin
      rise[i] = (4'(i) < head_sym);
      hold[i] = (5'(i + 1) >= head_nsyms);
      distance[i] = rise[i] ? (16'h8000 - {1'b0, row[i]}) : {1'b0, row[i]};
      step[i] = 15'(distance[i] >> rate);
      if (hold[i]) begin
        step[i] = '0;
      end
      fall[i] = ~rise[i] & ~hold[i];
      adapted[i] = row[i] + (fall[i] ? ~step[i] : step[i]) + {14'd0, fall[i]};
    end
    adapted_count = row_count + 6'(row_count < 6'd32);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_flush <= 1'b0;
    end else begin
      op_valid <= issue | flush_issue;
      op_flush <= flush_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_sym <= head_sym;
      op_nsyms <= head_nsyms;
      op_fl <= bound_low[head_sym];
      op_fh <= bound_high[head_sym];
      op_tile <= look_tile[0];
    end
  end

  // prefetch: first lookahead entry of the open tile or of the next whose row is neither
  // cached nor on its way. Rows of the next tile are first touches, read from the primary.
  // The pick is registered and allocated in the next cycle. The row picked for this cycle
  // is left out of the next pick, because it may be allocated now and only show as present
  // afterwards.
  logic [LOOK-1:0] miss;
  logic [LOOK-1:0] pick;
  logic            pick_any;
  logic [9:0]      pick_row_next;
  logic            pick_known_next;
  logic            pick_next_next;
  logic [1:0]      pick_bank_next;
  logic            pick_valid;
  logic [9:0]      pick_row;
  logic            pick_known;
  logic            pick_next;
  logic [1:0]      pick_bank;
  logic            blocked;
  logic            use_l;
  logic            port_ok;

  always_comb begin
    for (int j = 0; j < LOOK; j++) begin
      miss[j] = tile_open & look_valid[j] & (in_tile[j] | in_next[j]) & ~present[j]
              & ~(pick_valid & (look_row[j] == pick_row) & (in_next[j] == pick_next));
    end
    pick = miss & ~(miss - LOOK'(1));
    pick_any = |miss;
    pick_row_next = '0;
    pick_known_next = 1'b0;
    pick_next_next = 1'b0;
    pick_bank_next = '0;
    for (int j = 0; j < LOOK; j++) begin
      pick_row_next = pick_row_next | (look_row[j] & {10{pick[j]}});
      pick_known_next = pick_known_next | (look_known[j] & in_tile[j] & pick[j]);
      pick_next_next = pick_next_next | (in_next[j] & pick[j]);
      pick_bank_next = pick_bank_next | (look_bank[j] & {2{pick[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_any & ~issue_end;
    end
  end

  // ways needed by entries ahead of the pick, which all hit; a way needed only by entries
  // behind the pick may be given up when no other is free, or a head that misses while
  // later entries hold all ways would wait for ever
  logic [WAYS-1:0] needed_ahead;
  logic [WAYS-1:0] needed_ahead_next;
  logic [LOOK-1:0] ahead;

  always_comb begin
    logic missed;
    missed = 1'b0;
    needed_ahead_next = '0;
    for (int j = 0; j < LOOK; j++) begin
      missed = missed | miss[j];
      ahead[j] = ~missed;
      needed_ahead_next = needed_ahead_next | (match[j] & {WAYS{ahead[j]}});
    end
  end

  always_ff @(posedge clk) begin
    needed_ahead <= needed_ahead_next;
    pick_row <= pick_row_next;
    pick_known <= pick_known_next;
    pick_next <= pick_next_next;
    pick_bank <= pick_bank_next;
  end

  always_comb begin
    blocked = evict_valid & (evict_row == pick_row);
    if (wbq_valid && (wbq_row == pick_row)) begin
      blocked = 1'b1;
    end
    use_l = pick_known & ~update;
    port_ok = use_l ? (lq_count != 2'd2) : ((csq_count != 2'd2) & (3'(csq_count) + csp_count < 3'd4));
  end

  // victim: a free way, else an unneeded way, preferring another bank and one not recently used
  logic            room;
  logic [WAYS-1:0] empty_way;
  logic [WAYS-1:0] spare;
  logic [WAYS-1:0] spare_late;
  logic [WAYS-1:0] other_bank;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] victim;
  logic            victim_found;
  logic            allocate;
  logic            evict_on_allocate;
  logic [WAY_BITS-1:0] victim_index;

  always_comb begin
    room = ~wbq_valid & ~evict_valid & ~drain;
    empty_way = ~way_valid & ~way_pending & ~way_drain;
    spare = way_valid & ~needed & (~way_dirty | {WAYS{room}});
    spare_late = way_valid & ~needed_ahead & (~way_dirty | {WAYS{room}});
    for (int w = 0; w < WAYS; w++) begin
      other_bank[w] = (way_bank[w] != pick_bank);
    end
    if (|empty_way) begin
      candidates = empty_way;
    end else if (|(spare & other_bank & ~way_used)) begin
      candidates = spare & other_bank & ~way_used;
    end else if (|(spare & ~way_used)) begin
      candidates = spare & ~way_used;
    end else if (|(spare & other_bank)) begin
      candidates = spare & other_bank;
    end else if (|spare) begin
      candidates = spare;
    end else begin
      candidates = spare_late;
    end
    victim = candidates & ~(candidates - WAYS'(1));
    victim_found = |candidates;
    victim_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        victim_index = WAY_BITS'(w);
      end
    end
    allocate = pick_valid & tile_open & ~blocked & port_ok & victim_found & ~issue_end;
    evict_on_allocate = allocate & |(victim & way_valid & way_dirty);
  end

  // drain of the update tile's dirty rows, behind the tile that follows it
  logic [WAYS-1:0]     drain_pick;
  logic [WAY_BITS-1:0] drain_index;
  logic                drain_evict;

  assign drain = |way_drain;

  always_comb begin
    drain_pick = way_drain & ~(way_drain - WAYS'(1));
    drain_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (drain_pick[w]) begin
        drain_index = WAY_BITS'(w);
      end
    end
    drain_evict = drain & ~evict_valid & ~wbq_valid;
  end


  // fills
  logic                l_fill;
  logic [WAY_BITS-1:0] l_fill_way;
  logic                cs_fill;
  logic [WAY_BITS-1:0] cs_fill_way;
  logic                cs_fill_zero;
  logic [14:0]         l_fill_slot [SLOTS];
  logic [14:0]         cs_fill_slot [SLOTS];

  assign l_fill = lpipe_valid[1];
  assign l_fill_way = lpipe_way[1];
  assign cs_fill = cs_rsp_valid;
  assign cs_fill_way = csp_way[csp_head];
  assign cs_fill_zero = csp_zero[csp_head];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      l_fill_slot[i] = l_rd_rsp_data[16*i +: 15];
      cs_fill_slot[i] = cs_rsp_data[16*i +: 15];
    end
  end

  // way data, each way on its own gated clock with one write port
  logic [WAYS-1:0] l_fill_hit;
  logic [WAYS-1:0] cs_fill_hit;
  logic [WAYS-1:0] way_write;
  logic [5:0]      cs_fill_count;

  assign cs_fill_count = cs_fill_zero ? 6'd0 : cs_rsp_data[245:240];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l_fill_hit[w] = l_fill & (l_fill_way == WAY_BITS'(w));
      cs_fill_hit[w] = cs_fill & (cs_fill_way == WAY_BITS'(w));
    end
    way_write = (hit_way & {WAYS{issue}}) | l_fill_hit | cs_fill_hit;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        way_clk;
    logic [14:0] slot [SLOTS];
    logic [5:0]  count;

    cdfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | way_write[w]),
      .test_enable (scan_en),
      .gated_clk   (way_clk)
    );

    // the sources never meet: a hit way is valid, and a fill goes to a pending way
    always_ff @(posedge way_clk) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] <= (adapted[i] & {15{hit_way[w]}}) | (l_fill_slot[i] & {15{l_fill_hit[w]}}) | (cs_fill_slot[i] & {15{cs_fill_hit[w]}});
      end
      count <= (adapted_count & {6{hit_way[w]}}) | (l_rd_rsp_data[245:240] & {6{l_fill_hit[w]}}) | (cs_fill_count & {6{cs_fill_hit[w]}});
    end

    assign way_slot[w] = slot;
    assign way_count[w] = count;
  end

  // way state
  logic [WAYS-1:0] used_next;

  always_comb begin
    used_next = way_used | (hit_way & {WAYS{issue}});
    if (&(used_next | ~way_valid)) begin
      used_next = hit_way & {WAYS{issue}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      way_valid <= '0;
      way_pending <= '0;
      way_dirty <= '0;
      way_used <= '0;
      way_next <= '0;
      way_drain <= '0;
    end else if (issue_end) begin
      way_valid <= (way_valid | l_fill_hit | cs_fill_hit) & way_next;
      way_pending <= way_pending & ~(l_fill_hit | cs_fill_hit) & way_next;
      way_dirty <= '0;
      way_used <= '0;
      way_next <= '0;
      way_drain <= (way_drain & ~(drain_pick & {WAYS{drain_evict}})) | (way_valid & (way_dirty | hit_way) & {WAYS{update}});
    end else begin
      way_used <= used_next;
      for (int w = 0; w < WAYS; w++) begin
        if (issue && hit_way[w]) begin
          way_dirty[w] <= 1'b1;
        end
        if ((l_fill && (l_fill_way == WAY_BITS'(w))) || (cs_fill && (cs_fill_way == WAY_BITS'(w)))) begin
          way_valid[w] <= 1'b1;
          way_pending[w] <= 1'b0;
          way_dirty[w] <= 1'b0;
          way_used[w] <= 1'b0;
        end
        if (allocate && victim[w]) begin
          way_valid[w] <= 1'b0;
          way_pending[w] <= 1'b1;
          way_dirty[w] <= 1'b0;
          way_next[w] <= pick_next;
        end
        if (drain_evict && drain_pick[w]) begin
          way_drain[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (allocate && victim[w]) begin
        way_tag[w] <= pick_row;
        way_bank[w] <= pick_bank;
      end
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
      update <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (begin_tile) begin
        tile_open <= 1'b1;
        update <= update_next;
      end
      if (issue_end) begin
        tile_open <= 1'b0;
        flush_pending <= 1'b1;
      end
      if (flush_issue) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // row bits in groups of 32, each on a clock gated by a mark in the group or by the clear
  localparam int GROUP = 32;

  // The mark follows the eviction by a cycle. Until it lands, a pick of the evicted row is
  // blocked by the eviction stage and then by the write-back queue.
  logic            known_clear;
  logic            mark_valid;
  logic [GROUP-1:0] evicted_bit;

  assign known_clear = rst | begin_tile;
  assign evicted_bit = GROUP'(1) << evict_row[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= evict_on_allocate;
    end
  end

  for (genvar g = 0; g < ROWS / GROUP; g++) begin : g_known
    logic group_clk;

    cdfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (known_clear | (mark_valid & (evict_row[9:5] == 5'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      row_known[GROUP*g +: GROUP] <= {GROUP{~known_clear}} & (row_known[GROUP*g +: GROUP] | evicted_bit);
    end
  end

  // token stage ahead of the lookahead, so that the row lookups start from a register
  logic           stage_valid;
  logic [9:0]     stage_row;
  logic [3:0]     stage_sym;
  logic [4:0]     stage_nsyms;
  logic           stage_end;
  logic [7:0]     stage_tile;
  logic [1:0]     stage_bank;
  logic           stage_move;
  logic [3:0]     digit_sum;
  logic [1:0]     incoming_bank;

  // row mod 3 as the sum of its base-4 digits, because 4 is 1 mod 3
  assign digit_sum = 4'(tok_row[1:0]) + 4'(tok_row[3:2]) + 4'(tok_row[5:4]) + 4'(tok_row[7:6]) + 4'(tok_row[9:8]);
  assign incoming_bank = (digit_sum >= 4'd12) ? 2'(digit_sum - 4'd12) :
                         (digit_sum >= 4'd9) ? 2'(digit_sum - 4'd9) :
                         (digit_sum >= 4'd6) ? 2'(digit_sum - 4'd6) :
                         (digit_sum >= 4'd3) ? 2'(digit_sum - 4'd3) : 2'(digit_sum);

  assign stage_move = stage_valid & (look_count != LOOK_BITS'(LOOK));
  assign tok_ready = ~stage_valid | (look_count != LOOK_BITS'(LOOK));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (tok_ready) begin
      stage_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_ready && tok_valid) begin
      stage_row <= tok_row;
      stage_sym <= tok_sym;
      stage_nsyms <= tok_nsyms;
      stage_end <= tok_end;
      stage_tile <= tok_tile;
      stage_bank <= incoming_bank;
    end
  end

  // lookahead shift and fill
  logic           accept;
  logic [LOOK-1:0] known_now;
  logic           incoming_known;
  logic [LOOK_BITS-1:0] insert_at;

  assign accept = stage_move;
  assign insert_at = look_count - LOOK_BITS'(issue);
  assign incoming_known = ~begin_tile & (row_known[stage_row] | (mark_valid & (evict_row == stage_row)));

  always_comb begin
    for (int j = 0; j < LOOK; j++) begin
      known_now[j] = ~begin_tile & (look_known[j] | (mark_valid & (evict_row == look_row[j])));
    end
  end

  // tag compare of the next head, a cycle ahead, so that the hit comes from a register; a tag
  // replaced in this cycle belongs to a pending way, which cannot hit in the next
  logic [WAYS-1:0] equal_first;
  logic [WAYS-1:0] equal_second;
  logic [WAYS-1:0] equal_incoming;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      equal_first[w] = (way_tag[w] == look_row[0]) & ~way_next[w];
      equal_second[w] = (way_tag[w] == look_row[1]) & ~way_next[w];
      equal_incoming[w] = (way_tag[w] == stage_row) & ~way_next[w];
    end
  end

  logic [WAYS-1:0] equal_next;

  always_comb begin
    if (accept && (insert_at == '0)) begin
      equal_next = equal_incoming;
    end else if (issue) begin
      equal_next = equal_second;
    end else begin
      equal_next = equal_first;
    end
  end

  always_ff @(posedge clk) begin
    head_equal <= equal_next;
  end

  // the row select takes its ways from a register as well. Among the ways that are valid or
  // pending the tags differ, so the select is one-hot whenever the head hits; when it does not,
  // nothing is written and the selected row is unused. Each slot has its own copy of the
  // select, to keep its fanout low.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      read_way[i] <= equal_next & (way_valid | way_pending);
    end
  end

  // the eviction stage has a row select of its own, so that a copy takes no issue cycle
  logic [WAYS-1:0] evict_way;
  logic [14:0]     evict_slot [SLOTS];
  logic [5:0]      evict_count;

  always_ff @(posedge clk) begin
    if (drain_evict) begin
      evict_way <= drain_pick;
    end else begin
      evict_way <= victim;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      evict_slot[i] = '0;
      for (int w = 0; w < WAYS; w++) begin
        evict_slot[i] = evict_slot[i] | (way_slot[w][i] & {15{evict_way[w]}});
      end
    end
    evict_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      evict_count = evict_count | (way_count[w] & {6{evict_way[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_count <= '0;
    end else begin
      look_count <= look_count + LOOK_BITS'(accept) - LOOK_BITS'(issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LOOK; j++) begin
      if (accept && (insert_at == LOOK_BITS'(j))) begin
        look_row[j] <= stage_row;
        look_sym[j] <= stage_sym;
        look_nsyms[j] <= stage_nsyms;
        look_end[j] <= stage_end;
        look_tile[j] <= stage_tile;
        look_known[j] <= incoming_known;
        look_bank[j] <= stage_bank;
      end else if (issue && (j < LOOK - 1)) begin
        look_row[j] <= look_row[j+1];
        look_sym[j] <= look_sym[j+1];
        look_nsyms[j] <= look_nsyms[j+1];
        look_end[j] <= look_end[j+1];
        look_tile[j] <= look_tile[j+1];
        look_known[j] <= known_now[j+1];
        look_bank[j] <= look_bank[j+1];
      end else begin
        look_known[j] <= known_now[j];
      end
    end
  end

  // eviction stage: the victim's data is copied a cycle after its tag is replaced
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= evict_on_allocate | drain_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_evict) begin
      evict_row <= way_tag[drain_index];
      evict_bank <= way_bank[drain_index];
    end else begin
      evict_row <= way_tag[victim_index];
      evict_bank <= way_bank[victim_index];
    end
    evict_target <= drain_evict | update;
  end

  // write-back queue, its entry bound for L or for the refresh target
  logic wbq_pop;
  logic cs_is_write;

  assign wbq_pop = wbq_target ? (cs_req_valid & cs_req_grant & cs_is_write) : (l_wr_valid & l_wr_grant);

  // An ordinary tile's end drops an L write of its own but keeps a write to the target,
  // which can still be draining when a short tile after the update tile ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      wbq_valid <= 1'b0;
    end else if (issue_end & ~update) begin
      wbq_valid <= (evict_valid & evict_target) | (wbq_valid & wbq_target & ~wbq_pop);
    end else begin
      wbq_valid <= evict_valid | (wbq_valid & ~wbq_pop);
    end
  end

  // the queue entry takes a clock edge only when a victim arrives
  logic wbq_clk;

  cdfa_clock_gate u_wbq_gate (
    .clk         (clk),
    .enable      (rst | evict_valid),
    .test_enable (scan_en),
    .gated_clk   (wbq_clk)
  );

  always_ff @(posedge wbq_clk) begin
    wbq_row <= evict_row;
    wbq_bank <= evict_bank;
    wbq_target <= evict_target;
    wbq_slot <= evict_slot;
    wbq_cnt <= evict_count;
  end

  logic [255:0] wbq_data;

  always_comb begin
    wbq_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      wbq_data[16*i +: 15] = wbq_slot[i];
    end
    wbq_data[245:240] = wbq_cnt;
  end

  // store L: the single entry is always full, so its write is offered at once
  assign l_wr_valid = wbq_valid & ~wbq_target;
  assign l_wr_row = wbq_row;
  assign l_wr_halves = 2'b11;
  assign l_wr_data = wbq_data;

  assign l_rd_valid = (lq_count != 2'd0);
  assign l_rd_row = lq_row[lq_head];
  assign l_rd_halves = 2'b11;

  logic lq_push;
  logic lq_pop;

  assign lq_push = allocate & use_l;
  assign lq_pop = l_rd_valid & l_rd_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      lq_count <= '0;
      lq_head <= 1'b0;
      lq_tail <= 1'b0;
      lpipe_valid[0] <= 1'b0;
      lpipe_valid[1] <= 1'b0;
    end else begin
      lq_count <= lq_count + 2'(lq_push) - 2'(lq_pop);
      lq_head <= lq_head ^ lq_pop;
      lq_tail <= lq_tail ^ lq_push;
      lpipe_valid[0] <= lq_pop;
      lpipe_valid[1] <= lpipe_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lq_push) begin
      lq_row[lq_tail] <= pick_row;
      lq_way[lq_tail] <= victim_index;
    end
    lpipe_way[0] <= lq_way[lq_head];
    lpipe_way[1] <= lpipe_way[0];
  end

  // context store channel: reads first, writes when the queue is full or no read waits
  logic csq_push;
  logic csq_pop;
  logic csp_pop;
  logic read_waiting;
  logic write_waiting;

  assign read_waiting = (csq_count != 2'd0);
  assign write_waiting = wbq_valid & wbq_target;
  assign cs_is_write = lock_write | (~lock_read & write_waiting);
  assign cs_req_valid = read_waiting | write_waiting;
  assign cs_req_row = cs_is_write ? wbq_row : csq_row[csq_head];
  assign cs_req_target = cs_is_write | csq_target[csq_head];
  assign cs_req_write = cs_is_write;
  assign cs_req_wdata = wbq_data;

  assign csq_push = allocate & ~use_l;
  assign csq_pop = cs_req_valid & cs_req_grant & ~cs_is_write;
  assign csp_pop = cs_rsp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      csq_count <= '0;
      csq_head <= 1'b0;
      csq_tail <= 1'b0;
      csp_count <= '0;
      csp_head <= '0;
      csp_tail <= '0;
      lock_read <= 1'b0;
      lock_write <= 1'b0;
    end else begin
      csq_count <= csq_count + 2'(csq_push) - 2'(csq_pop);
      csq_head <= csq_head ^ csq_pop;
      csq_tail <= csq_tail ^ csq_push;
      csp_count <= csp_count + 3'(csq_pop) - 3'(csp_pop);
      csp_head <= csp_head + 2'(csp_pop);
      csp_tail <= csp_tail + 2'(csq_pop);
      lock_read <= cs_req_valid & ~cs_is_write & ~cs_req_grant;
      lock_write <= cs_req_valid & cs_is_write & ~cs_req_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (csq_push) begin
      csq_row[csq_tail] <= pick_row;
      csq_target[csq_tail] <= pick_known;
      csq_way[csq_tail] <= victim_index;
    end
    if (csq_pop) begin
      csp_way[csp_tail] <= csq_way[csq_head];
      csp_zero[csp_tail] <= ~csq_target[csq_head];
    end
  end

  // A target write taken by the context store's lane slot reaches the store and the touched map
  // up to three cycles later, so busy covers two cycles after it to keep the refresh copy behind it.
  logic [1:0] write_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tail <= '0;
    end else begin
      write_tail <= {write_tail[0], cs_req_valid & cs_req_grant & cs_is_write};
    end
  end

  assign busy = stage_valid | (look_count != '0) | tile_open | drain | flush_pending | evict_valid | wbq_valid |
                (|write_tail) | (lq_count != 2'd0) | lpipe_valid[0] | lpipe_valid[1] | (csq_count != 2'd0) |
                (csp_count != 3'd0);

endmodule
