module cdfa_histogram
  import cdfa_pkg::*;
#(
  parameter int ENTRIES = 12,
  parameter int QUEUE_DEPTH = 4,
  parameter int FREE_RESERVE = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_header,
  input  logic                   in_last,
  input  logic [1:0]             tok_valid,
  input  logic [1:0][9:0]        row,
  input  logic [1:0][3:0]        sym,
  input  logic [1:0]             error,
  input  logic [2:0]             mask,
  input  logic                   refresh_allowed,
  input  logic [1:0]             target,
  input  logic [7:0]             update_tile,
  input  logic                   header_error,

  input  logic [1:0]             set_clear,
  output logic                   frame_open,
  output logic                   open_set,
  output logic [2:0]             open_mask,
  output logic                   open_refresh_allowed,
  output logic [1:0]             open_target,
  output logic [7:0]             open_update_tile,
  output logic                   open_header_error,
  output logic                   frame_close,
  output logic                   close_set,
  output logic                   token_error,
  output logic [31:0]            token_count,
  output logic                   frame_settled,
  output logic                   settled_set,
  output logic [1:0]             error_count_inc,

  output logic [1:0]             h0_req_valid,
  output logic [1:0][9:0]        h0_req_row,
  output logic [1:0][1:0]        h0_req_halves,
  output logic [1:0]             h0_req_write,
  output logic [1:0][255:0]      h0_req_wdata,
  input  logic [1:0]             h0_req_grant,
  input  logic                   h0_rsp_valid,
  input  logic [255:0]           h0_rsp_data,

  output logic [1:0]             h1_req_valid,
  output logic [1:0][9:0]        h1_req_row,
  output logic [1:0][1:0]        h1_req_halves,
  output logic [1:0]             h1_req_write,
  output logic [1:0][255:0]      h1_req_wdata,
  input  logic [1:0]             h1_req_grant,
  input  logic                   h1_rsp_valid,
  input  logic [255:0]           h1_rsp_data
);

  localparam int QPTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int KEY_BITS = 12;

  typedef struct packed {
    logic            header;
    logic            last;
    logic [1:0]      valid;
    logic [1:0]      error;
    logic [1:0][9:0] row;
    logic [1:0][3:0] sym;
    logic [1:0][2:0] macro;
    logic [2:0]      mask;
    logic            refresh_allowed;
    logic [1:0]      target;
    logic [7:0]      update_tile;
    logic            header_error;
  } beat_t;

  typedef struct packed {
    logic       set;
    logic [9:0] row;
    logic       half;
    logic [2:0] macro;
    logic [ENTRIES-1:0] entry;
  } read_t;

  function automatic logic [ENTRIES-1:0] first_hot(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] hot;
    logic               seen;
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      hot[e] = vector[e] & ~seen;
      seen = seen | vector[e];
    end
    return hot;
  endfunction

  function automatic logic [15:0] add_saturate(input logic [15:0] count, input logic [15:0] addend);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, addend};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // input queue
  beat_t                  queue [QUEUE_DEPTH];
  beat_t                  queue_in;
  logic [QPTR_BITS-1:0]   queue_write_ptr;
  logic [QPTR_BITS-1:0]   queue_read_ptr;
  logic [QPTR_BITS:0]     queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   ready_q;

  assign in_ready = ready_q;
  assign queue_push = in_valid & ready_q;

  always_comb begin
    queue_in.header = in_header;
    queue_in.last = in_last;
    queue_in.valid = tok_valid & ~error;
    queue_in.error = tok_valid & error;
    queue_in.row = row;
    queue_in.sym = sym;
    queue_in.macro[0] = row_macro(row[0], sym[0][3]);
    queue_in.macro[1] = row_macro(row[1], sym[1][3]);
    queue_in.mask = mask;
    queue_in.refresh_allowed = refresh_allowed;
    queue_in.target = target;
    queue_in.update_tile = update_tile;
    queue_in.header_error = header_error;
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue_slot
    logic slot_clk;

    cdfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (queue_push & (queue_write_ptr == QPTR_BITS'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    beat_t entry;

    always_ff @(posedge slot_clk) begin
      entry <= queue_in;
    end

    assign queue[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
      ready_q <= 1'b0;
    end else begin
      logic [QPTR_BITS:0] count_next;
      count_next = queue_count + (QPTR_BITS+1)'(queue_push) - (QPTR_BITS+1)'(queue_pop);
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      queue_count <= count_next;
      ready_q <= count_next < (QPTR_BITS+1)'(QUEUE_DEPTH);
    end
  end

  // cache entries
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_pending;
  logic [ENTRIES-1:0]                  entry_dirty;
  logic [ENTRIES-1:0]                  entry_used;
  logic [ENTRIES-1:0][KEY_BITS-1:0]    entry_key;
  logic [ENTRIES-1:0][2:0]             entry_macro;
  logic [ENTRIES-1:0][7:0][15:0]       entry_count;
  logic [ENTRIES-1:0]                  entry_set;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_set[e] = entry_key[e][KEY_BITS-1];
    end
  end

  // lookup stage
  beat_t                           lookup;
  logic                            lookup_valid;
  logic                            lookup_advance;
  logic                            lookup_resolved;
  logic [1:0]                      lookup_tokens;
  logic [1:0][KEY_BITS-1:0]        lookup_key;
  logic [1:0][ENTRIES-1:0]         hit;
  logic [1:0]                      hit_any;
  logic                            same_key;
  logic [1:0]                      miss;
  logic                            need_alloc;
  logic                            need_two;
  logic [1:0][KEY_BITS-1:0]        alloc_key;
  logic [1:0][2:0]                 alloc_macro;
  logic [ENTRIES-1:0]              alloc_blocked;
  logic [ENTRIES-1:0]              free_preferred;
  logic [ENTRIES-1:0]              free_any;
  logic                            alloc_go;
  logic                            alloc_two;
  logic [ENTRIES-1:0]              alloc_hot;
  logic [ENTRIES-1:0]              alloc_second;
  logic [ENTRIES-1:0]              alloc_both;
  logic                            header_go;
  logic                            header_close;
  logic                            frame_active;
  logic                            current_set;
  logic                            next_set;

  // update stage
  logic                            update_valid;
  logic [1:0]                      update_tokens;
  logic [1:0][ENTRIES-1:0]         update_entry;
  logic [1:0][ENTRIES-1:0]         update_source;
  logic [1:0][7:0]                 update_lane;
  logic                            update_go;
  logic [ENTRIES-1:0]              update_ref;
  logic [ENTRIES-1:0]              clear_entry;

  // read queue and fill
  read_t                           read_queue [4];
  logic [1:0]                      read_write_ptr;
  logic [1:0]                      read_read_ptr;
  logic [2:0]                      read_count;
  read_t                           read_head;
  logic                            read_grant;
  logic                            fill_stage1_valid;
  logic                            fill_stage1_set;
  logic [ENTRIES-1:0]              fill_stage1_entry;
  logic                            fill_valid;
  logic                            fill_set;
  logic [ENTRIES-1:0]              fill_entry;
  logic [7:0][15:0]                fill_data;
  logic [7:0][15:0]                fill_sum;
  logic [ENTRIES-1:0]              word_select;
  logic [7:0][15:0]                word_read;

  // write-back
  logic                            writeback_valid;
  logic                            writeback_set;
  logic [9:0]                      writeback_row;
  logic                            writeback_half;
  logic [2:0]                      writeback_macro;
  logic [ENTRIES-1:0]              writeback_entry;
  logic                            writeback_blocked;
  logic                            writeback_grant;
  logic [ENTRIES-1:0]              clean_candidate;
  logic [ENTRIES-1:0]              flush_candidate;
  logic [ENTRIES-1:0]              old_candidate;
  logic                            clean_go;
  logic [ENTRIES-1:0]              clean_hot;
  logic                            free_low;
  logic [1:0]                      flushing;
  logic                            flush_older;
  logic [1:0]                      settle_ready;
  logic                            settle_go;
  logic                            settle_set;

  // lookup
  assign queue_pop = (queue_count != '0) & (~lookup_valid | lookup_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (~lookup_valid | lookup_advance) begin
      lookup_valid <= queue_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup <= queue[queue_read_ptr];
    end
  end

  always_comb begin
    lookup_tokens = lookup.valid & {2{frame_active & ~lookup.header}};
    for (int i = 0; i < 2; i++) begin
      lookup_key[i] = {current_set, lookup.row[i], lookup.sym[i][3]};
      for (int e = 0; e < ENTRIES; e++) begin
        hit[i][e] = entry_valid[e] & (entry_key[e] == lookup_key[i]);
      end
      hit_any[i] = |hit[i];
    end
    same_key = lookup_key[0] == lookup_key[1];
    miss[0] = lookup_tokens[0] & ~hit_any[0];
    miss[1] = lookup_tokens[1] & ~hit_any[1] & ~(lookup_tokens[0] & same_key);
    need_alloc = miss[0] | miss[1];
    need_two = miss[0] & miss[1];
    alloc_key[0] = miss[0] ? lookup_key[0] : lookup_key[1];
    alloc_macro[0] = miss[0] ? lookup.macro[0] : lookup.macro[1];
    alloc_key[1] = lookup_key[1];
    alloc_macro[1] = lookup.macro[1];
  end

  // allocation takes an invalid or clean entry that no token in flight refers to
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic clean;
      clean = entry_valid[e] & ~entry_dirty[e] & ~entry_pending[e]
            & ~(writeback_valid & writeback_entry[e]);
      alloc_blocked[e] = hit[0][e] | hit[1][e] | update_ref[e];
      free_preferred[e] = (~entry_valid[e] | (clean & ~entry_used[e])) & ~alloc_blocked[e];
      free_any[e] = (~entry_valid[e] | clean) & ~alloc_blocked[e];
    end
    alloc_hot = (|free_preferred) ? first_hot(free_preferred) : first_hot(free_any);
    alloc_second = (|(free_preferred & ~alloc_hot)) ? first_hot(free_preferred & ~alloc_hot)
                                                     : first_hot(free_any & ~alloc_hot);
    alloc_go = lookup_valid & need_alloc & (|free_any) & (read_count < 3'd3);
    alloc_two = alloc_go & need_two & (|(free_any & ~alloc_hot));
    alloc_both = alloc_hot | (alloc_second & {ENTRIES{alloc_two}});
  end

  assign header_close = lookup_valid & lookup.header & frame_active;
  assign header_go = lookup_valid & lookup.header & ~frame_active & set_clear[next_set];
  // a beat moves on in the cycle that allocates its missing words
  assign lookup_resolved = lookup.header ? header_go : (~need_alloc | (alloc_go & (~need_two | alloc_two)));
  assign lookup_advance = lookup_valid & lookup_resolved & (lookup.header | ~update_valid | update_go);

  // frame boundaries
  logic [1:0] beat_errors;
  logic [1:0] beat_counted;
  logic       beat_close;
  logic       frame_error_flag;
  logic [31:0] frame_tokens;

  assign beat_errors = lookup.error & {2{frame_active & ~lookup.header}};
  assign beat_counted = lookup_tokens;
  assign beat_close = lookup_advance & ~lookup.header & lookup.last & frame_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      current_set <= 1'b0;
      next_set <= 1'b0;
      frame_error_flag <= 1'b0;
      frame_tokens <= '0;
      frame_open <= 1'b0;
      frame_close <= 1'b0;
      error_count_inc <= '0;
      open_set <= 1'b0;
      open_mask <= '0;
      open_refresh_allowed <= 1'b0;
      open_target <= '0;
      open_update_tile <= '0;
      open_header_error <= 1'b0;
      close_set <= 1'b0;
      token_error <= 1'b0;
      token_count <= '0;
    end else begin
      frame_open <= header_go;
      frame_close <= 1'b0;
      error_count_inc <= '0;

      if (header_go) begin
        open_set <= next_set;
        open_mask <= lookup.mask;
        open_refresh_allowed <= lookup.refresh_allowed;
        open_target <= lookup.target;
        open_update_tile <= lookup.update_tile;
        open_header_error <= lookup.header_error;
        current_set <= next_set;
        next_set <= ~next_set;
        frame_error_flag <= lookup.header_error;
        frame_tokens <= '0;
        frame_active <= ~lookup.last;
        if (lookup.last) begin
          frame_close <= 1'b1;
          close_set <= next_set;
          token_error <= lookup.header_error;
          token_count <= '0;
        end
      end

      // a header inside a frame closes that frame as in error before it opens the next
      if (header_close) begin
        frame_active <= 1'b0;
        frame_close <= 1'b1;
        close_set <= current_set;
        token_error <= 1'b1;
        token_count <= frame_tokens;
      end

      if (lookup_advance & ~lookup.header & frame_active) begin
        error_count_inc <= 2'(beat_errors[0]) + 2'(beat_errors[1]);
        frame_error_flag <= frame_error_flag | (|beat_errors);
        frame_tokens <= frame_tokens + 32'(beat_counted[0]) + 32'(beat_counted[1]);
      end

      if (beat_close) begin
        frame_active <= 1'b0;
        frame_close <= 1'b1;
        close_set <= current_set;
        token_error <= frame_error_flag | (|beat_errors);
        token_count <= frame_tokens + 32'(beat_counted[0]) + 32'(beat_counted[1]);
      end
    end
  end

  // update stage
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_tokens <= '0;
      clear_entry <= '0;
    end else begin
      if (~update_valid | update_go) begin
        update_valid <= lookup_advance & ~lookup.header;
        update_tokens <= lookup_tokens & {2{lookup_advance & ~lookup.header}};
      end
      clear_entry <= alloc_go ? alloc_both : '0;
    end
  end

  // A token on a word allocated by its own beat reads zero, because the entry is
  // cleared only in the cycle after the allocation, while the token updates it.
  always_ff @(posedge clk) begin
    if (lookup_advance & ~lookup.header & (~update_valid | update_go)) begin
      for (int i = 0; i < 2; i++) begin
        update_entry[i] <= hit_any[i] ? hit[i] : alloc_hot;
        update_source[i] <= hit_any[i] ? hit[i] : '0;
        update_lane[i] <= 8'b1 << lookup.sym[i][2:0];
      end
      if (need_two) begin
        update_entry[1] <= alloc_second;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      update_ref[e] = update_valid
                    & ((update_tokens[0] & update_entry[0][e])
                     | (update_tokens[1] & update_entry[1][e]));
    end
  end

  assign update_go = update_valid;

  logic              same_count;
  logic [1:0][7:0][15:0] update_old;
  logic [1:0][7:0][15:0] update_new;
  logic [1:0]        update_write;

  always_comb begin
    same_count = (update_entry[0] == update_entry[1]) & (update_lane[0] == update_lane[1])
               & (&update_tokens);
    // one sum for each token and count position, so that a sum fans out to the entries only
    for (int i = 0; i < 2; i++) begin
      for (int c = 0; c < 8; c++) begin
        update_old[i][c] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          update_old[i][c] = update_old[i][c] | (entry_count[e][c] & {16{update_source[i][e]}});
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      update_new[0][c] = add_saturate(update_old[0][c], same_count ? 16'd2 : 16'd1);
      update_new[1][c] = add_saturate(update_old[1][c], 16'd1);
    end
    update_write[0] = update_go & update_tokens[0];
    update_write[1] = update_go & update_tokens[1] & ~same_count;
  end

  // fill from the read port
  // a token on the entry being filled is added in the fill itself, so that the update
  // stage never waits for a fill
  assign fill_data = fill_set ? h1_rsp_data[127:0] : h0_rsp_data[127:0];

  // one word read of the entries for the fill, a cycle ahead of it, and for the write-back,
  // which is never granted in that cycle
  logic [7:0][15:0] fill_word;
  logic [7:0][2:0]  early_increment;
  logic [7:0][2:0]  early_increment_q;

  always_comb begin
    word_select = fill_stage1_valid ? fill_stage1_entry : writeback_entry;
    word_read = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      word_read = word_read | (entry_count[e] & {128{word_select[e]}});
    end
  end

  // Tokens on the entry in the cycle ahead of its fill are written to the count as
  // usual and also kept as an increment, because the word was read before them.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      early_increment[c] = '0;
      if (update_write[0] & (|(update_entry[0] & fill_stage1_entry)) & update_lane[0][c]) begin
        early_increment[c] = same_count ? 3'd2 : 3'd1;
      end
      if (update_write[1] & (|(update_entry[1] & fill_stage1_entry)) & update_lane[1][c]) begin
        early_increment[c] = early_increment[c] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_word <= word_read;
    early_increment_q <= early_increment;
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0]  fill_increment;
      logic [17:0] sum;
      fill_increment = early_increment_q[c];
      if (update_write[0] & (|(update_entry[0] & fill_entry)) & update_lane[0][c]) begin
        fill_increment = fill_increment + (same_count ? 3'd2 : 3'd1);
      end
      if (update_write[1] & (|(update_entry[1] & fill_entry)) & update_lane[1][c]) begin
        fill_increment = fill_increment + 3'd1;
      end
      sum = 18'(fill_data[c]) + 18'(fill_word[c]) + 18'(fill_increment);
      fill_sum[c] = (sum > 18'd65535) ? 16'hFFFF : sum[15:0];
    end
  end

  // count words, one clock gate for each count
  // An enabled count with no source selected loads zero, which clears an entry.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_fill;

    assign entry_fill = fill_valid & fill_entry[e];

    for (genvar c = 0; c < 8; c++) begin : g_count
      logic        count_clk;
      logic [1:0]  count_update;
      logic [15:0] count_next;

      assign count_update[0] = update_write[0] & update_entry[0][e] & update_lane[0][c] & ~entry_fill;
      assign count_update[1] = update_write[1] & update_entry[1][e] & update_lane[1][c] & ~entry_fill;
      assign count_next = (fill_sum[c] & {16{entry_fill}})
                        | (update_new[0][c] & {16{count_update[0]}})
                        | (update_new[1][c] & {16{count_update[1]}});

      cdfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | clear_entry[e] | entry_fill | (|count_update)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        entry_count[e][c] <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_go & alloc_hot[e]) begin
        entry_key[e] <= alloc_key[0];
        entry_macro[e] <= alloc_macro[0];
      end
      if (alloc_two & alloc_second[e]) begin
        entry_key[e] <= alloc_key[1];
        entry_macro[e] <= alloc_macro[1];
      end
    end
  end

  // entry state
  logic [ENTRIES-1:0] touched;
  logic [ENTRIES-1:0] used_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      touched[e] = lookup_advance & ((lookup_tokens[0] & hit[0][e]) | (lookup_tokens[1] & hit[1][e]));
    end
    used_next = entry_used | touched;
    if (&(used_next | ~entry_valid)) begin
      used_next = touched;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_pending <= '0;
      entry_dirty <= '0;
      entry_used <= '0;
    end else begin
      entry_used <= used_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (settle_go & (entry_set[e] == settle_set)) begin
          entry_valid[e] <= 1'b0;
        end
        if (writeback_grant & writeback_entry[e]) begin
          entry_dirty[e] <= 1'b0;
        end
        if (update_write[0] & update_entry[0][e]) begin
          entry_dirty[e] <= 1'b1;
        end
        if (update_write[1] & update_entry[1][e]) begin
          entry_dirty[e] <= 1'b1;
        end
        if (fill_valid & fill_entry[e]) begin
          entry_pending[e] <= 1'b0;
          entry_dirty[e] <= 1'b1;
        end
        if (alloc_go & alloc_both[e]) begin
          entry_valid[e] <= 1'b1;
          entry_pending[e] <= 1'b1;
          entry_dirty[e] <= 1'b0;
          entry_used[e] <= 1'b1;
        end
      end
    end
  end

  // read queue, up to two pushed and one read a cycle on port 1
  assign read_head = read_queue[read_read_ptr];
  assign read_grant = (read_count != '0) & (read_head.set ? h1_req_grant[1] : h0_req_grant[1]);

  always_ff @(posedge clk) begin
    if (alloc_go) begin
      read_queue[read_write_ptr] <= '{set: alloc_key[0][KEY_BITS-1], row: alloc_key[0][10:1],
                                      half: alloc_key[0][0], macro: alloc_macro[0], entry: alloc_hot};
    end
    if (alloc_two) begin
      read_queue[read_write_ptr + 2'd1] <= '{set: alloc_key[1][KEY_BITS-1], row: alloc_key[1][10:1],
                                             half: alloc_key[1][0], macro: alloc_macro[1], entry: alloc_second};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_write_ptr <= 1'b0;
      read_read_ptr <= 1'b0;
      read_count <= '0;
      fill_stage1_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      read_write_ptr <= read_write_ptr + 2'(alloc_go) + 2'(alloc_two);
      if (read_grant) begin
        read_read_ptr <= read_read_ptr + 2'd1;
      end
      read_count <= read_count + 3'(alloc_go) + 3'(alloc_two) - 3'(read_grant);
      fill_stage1_valid <= read_grant;
      fill_valid <= fill_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_stage1_set <= read_head.set;
    fill_stage1_entry <= read_head.entry;
    fill_set <= fill_stage1_set;
    fill_entry <= fill_stage1_entry;
  end

  // write-back of dirty words on port 0
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      clean_candidate[e] = entry_valid[e] & entry_dirty[e] & ~entry_pending[e]
                         & ~(writeback_valid & writeback_entry[e]);
      flush_candidate[e] = clean_candidate[e] & flushing[entry_set[e]];
      old_candidate[e] = clean_candidate[e] & ~entry_used[e];
    end
    if (|flush_candidate) begin
      clean_hot = first_hot(flush_candidate);
    end else if (|old_candidate) begin
      clean_hot = first_hot(old_candidate);
    end else begin
      clean_hot = first_hot(clean_candidate);
    end
    clean_go = (~writeback_valid | writeback_grant) & ((|flush_candidate) | (free_low & (|clean_candidate)));
  end

  // The write is held while the read port uses the same macro of the same store, and
  // in the cycle ahead of a fill, which takes the word read of the entries.
  assign writeback_blocked = fill_stage1_valid
                           | ((read_count != '0) & (read_head.set == writeback_set)
                              & (read_head.macro == writeback_macro));
  assign writeback_grant = writeback_valid & ~writeback_blocked
                         & (writeback_set ? h1_req_grant[0] : h0_req_grant[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else if (clean_go) begin
      writeback_valid <= 1'b1;
    end else if (writeback_grant) begin
      writeback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clean_go) begin
      logic [KEY_BITS-1:0] key;
      logic [2:0]          macro;
      key = '0;
      macro = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        key = key | (entry_key[e] & {KEY_BITS{clean_hot[e]}});
        macro = macro | (entry_macro[e] & {3{clean_hot[e]}});
      end
      writeback_entry <= clean_hot;
      writeback_set <= key[KEY_BITS-1];
      writeback_row <= key[10:1];
      writeback_half <= key[0];
      writeback_macro <= macro;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_low <= 1'b0;
    end else begin
      logic [$clog2(ENTRIES):0] free_count;
      free_count = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        logic free;
        free = ~entry_valid[e] | ~(entry_dirty[e] | entry_pending[e]);
        free_count = free_count + ($clog2(ENTRIES)+1)'(free);
      end
      free_low <= free_count < ($clog2(ENTRIES)+1)'(FREE_RESERVE);
    end
  end

  // flush and settle, in the order the frames closed
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic busy;
      busy = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        busy = busy | (entry_valid[e] & (entry_set[e] == 1'(s)) & (entry_dirty[e] | entry_pending[e]));
      end
      busy = busy | (writeback_valid & (writeback_set == 1'(s)));
      busy = busy | (flushing[1-s] & (flush_older != 1'(s)));
      settle_ready[s] = flushing[s] & ~busy;
    end
    settle_go = |settle_ready;
    settle_set = settle_ready[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= '0;
      flush_older <= 1'b0;
      frame_settled <= 1'b0;
      settled_set <= 1'b0;
    end else begin
      frame_settled <= settle_go;
      if (settle_go) begin
        settled_set <= settle_set;
        flushing[settle_set] <= 1'b0;
      end
      if (frame_close) begin
        flushing[close_set] <= 1'b1;
        if (~(flushing[~close_set] & ~(settle_go & (settle_set != close_set)))) begin
          flush_older <= close_set;
        end
      end
    end
  end

  // store ports
  always_comb begin
    h0_req_valid[0] = writeback_valid & ~writeback_blocked & ~writeback_set;
    h1_req_valid[0] = writeback_valid & ~writeback_blocked & writeback_set;
    h0_req_valid[1] = (read_count != '0) & ~read_head.set;
    h1_req_valid[1] = (read_count != '0) & read_head.set;
    h0_req_row[0] = writeback_row;
    h1_req_row[0] = writeback_row;
    h0_req_row[1] = read_head.row;
    h1_req_row[1] = read_head.row;
    h0_req_halves[0] = {writeback_half, ~writeback_half};
    h1_req_halves[0] = {writeback_half, ~writeback_half};
    h0_req_halves[1] = {read_head.half, ~read_head.half};
    h1_req_halves[1] = {read_head.half, ~read_head.half};
    h0_req_write = 2'b01;
    h1_req_write = 2'b01;
    h0_req_wdata[0] = {128'd0, word_read};
    h1_req_wdata[0] = {128'd0, word_read};
    h0_req_wdata[1] = '0;
    h1_req_wdata[1] = '0;
  end

  // checks
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~fill_valid | (fill_set ? h1_rsp_valid : h0_rsp_valid))
        else $error("histogram fill without read data");
      assert (~(alloc_go & (|(update_ref & alloc_both))))
        else $error("histogram allocated an entry in use");
    end
  end

endmodule
