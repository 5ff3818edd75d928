module cdfa_context_store #(
  parameter int REFRESH_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [3:0][31:0]     cfg_set_base,

  input  logic                 load_valid,
  input  logic [1:0]           load_set,
  output logic                 load_ready,
  input  logic [3:0]           load_hold,
  output logic [3:0]           loaded,
  output logic                 load_active,
  output logic                 load_held,
  output logic                 load_done,
  output logic                 load_error,
  output logic                 save_done,
  output logic                 save_error,

  input  logic                 enc_start,
  input  logic [1:0]           enc_primary,
  input  logic                 enc_refresh,
  input  logic [1:0]           enc_target,
  input  logic                 target_invalidate,
  input  logic [1:0]           target_invalidate_set,
  input  logic                 refresh_start,
  output logic                 refresh_done,

  input  logic [1:0]           cs_req_valid,
  input  logic [1:0][9:0]      cs_req_row,
  input  logic [1:0]           cs_req_target,
  input  logic [1:0]           cs_req_write,
  input  logic [1:0][255:0]    cs_req_wdata,
  output logic [1:0]           cs_req_grant,
  output logic [1:0]           cs_rsp_valid,
  output logic [1:0][255:0]    cs_rsp_data,

  output logic [3:0]           c_req_valid,
  output logic [3:0][9:0]      c_req_row,
  output logic [3:0][1:0]      c_req_halves,
  output logic [3:0]           c_req_write,
  output logic [3:0][255:0]    c_req_wdata,
  input  logic [3:0]           c_req_grant,
  input  logic [3:0]           c_rsp_valid,
  input  logic [3:0][255:0]    c_rsp_data,

  output logic                 ld_start,
  output logic [31:0]          ld_base,
  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  logic [255:0]         ld_data,
  input  logic                 ld_done,
  input  logic                 ld_error,

  output logic                 sv_start,
  output logic [31:0]          sv_base,
  output logic                 sv_valid,
  input  logic                 sv_ready,
  output logic [255:0]         sv_data,
  input  logic                 sv_done,
  input  logic                 sv_error
);

  localparam int ROWS = cdfa_pkg::ROWS;
  localparam int HELD_BITS = $clog2(REFRESH_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(REFRESH_DEPTH);

  // store request register; row and write have a copy for each store, so that each copy
  // can stand near its macros, where the row is decoded
  logic [3:0]   request_valid;
  logic [9:0]   request_row;
  logic         request_write;
  logic [255:0] request_wdata;
  logic [3:0][9:0]   store_row;
  logic [3:0]        store_write;
  logic [1:0]   request_lanes;
  logic         request_refresh;
  logic [1:0]   request_store;
  logic         request_touch;
  logic         request_free;

  // issue decision
  logic         issue;
  logic [1:0]   issue_store;
  logic [9:0]   issue_row;
  logic         issue_write;
  logic [255:0] issue_wdata;
  logic [1:0]   issue_lanes;
  logic         issue_refresh;
  logic         issue_load;
  logic         issue_refresh_read;
  logic         issue_refresh_write;
  logic [1:0]   slot_issue;

  // lane request slots
  logic [1:0]          slot_valid;
  logic [1:0][9:0]     slot_row;
  logic [1:0]          slot_target;
  logic [1:0]          slot_write;
  logic [1:0][255:0]   slot_wdata;
  logic [1:0][1:0]     slot_store;
  logic                slot_merge;
  logic                lane_favour;

  // load state
  logic         load_take;
  logic [1:0]   load_store;
  logic [9:0]   load_rows;
  logic         load_fetched;
  logic         load_fault;
  logic         load_first;
  logic         load_want;
  logic         load_finish;

  // refresh state
  logic                             refresh_active;
  logic [9:0]                       refresh_read_row;
  logic [9:0]                       refresh_write_row;
  logic [HELD_BITS-1:0]             refresh_held;
  logic                             refresh_saved;
  logic                             refresh_read_want;
  logic                             refresh_write_want;
  logic [1:0]                       refresh_read_store;
  logic [REFRESH_DEPTH-1:0][255:0]  buffer_data;
  logic [POINTER_BITS-1:0]          buffer_write;
  logic [POINTER_BITS-1:0]          buffer_read;
  logic [HELD_BITS-1:0]             buffer_count;
  logic                             head_written;
  logic                             head_sent;
  logic                             buffer_pop;
  logic                             buffer_push;
  logic                             sv_fire;

  // touched rows of the refresh target
  logic [ROWS-1:0] touched;
  logic [1023:0]   touched_padded;
  logic [9:0]      touched_index;
  logic            refresh_read_touched;

  // response tags
  logic [1:0] tag1_lanes;
  logic       tag1_refresh;
  logic [1:0] tag1_store;
  logic       tag1_valid;
  logic [1:0] tag2_lanes;
  logic       tag2_refresh;
  logic [1:0] tag2_store;
  logic       tag2_valid;
  logic [255:0] response_data;
  logic [1:0]   response_lanes;
  logic         response_refresh;

  // request register drive
  assign request_free = ~|(request_valid & ~c_req_grant);

  for (genvar store = 0; store < 4; store++) begin : g_store
    assign c_req_valid[store] = request_valid[store];
    assign c_req_row[store] = store_row[store];
    assign c_req_halves[store] = 2'b11;
    assign c_req_write[store] = store_write[store];
    assign c_req_wdata[store] = request_wdata;
  end

  // lane slots
  for (genvar lane = 0; lane < 2; lane++) begin : g_slot
    assign slot_store[lane] = slot_target[lane] ? enc_target : enc_primary;
    assign cs_req_grant[lane] = cs_req_valid[lane] & (~slot_valid[lane] | slot_issue[lane]);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[lane] <= 1'b0;
      end else if (cs_req_grant[lane]) begin
        slot_valid[lane] <= 1'b1;
      end else if (slot_issue[lane]) begin
        slot_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (cs_req_grant[lane]) begin
        slot_row[lane] <= cs_req_row[lane];
        slot_target[lane] <= cs_req_target[lane];
        slot_write[lane] <= cs_req_write[lane] & cs_req_target[lane];
      end
    end

    logic wdata_clk;

    cdfa_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (rst | (cs_req_grant[lane] & cs_req_write[lane])),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      slot_wdata[lane] <= cs_req_wdata[lane];
    end

    always_ff @(posedge clk) begin
      if (~rst & cs_req_grant[lane] & cs_req_write[lane]) begin
        assert (cs_req_target[lane])
          else $error("lane write to the primary");
      end
    end
  end

  // both lanes on one primary row take one read
  assign slot_merge = (slot_valid == 2'b11) & ~slot_write[0] & ~slot_write[1]
                    & ~slot_target[0] & ~slot_target[1] & (slot_row[0] == slot_row[1]);

  // issue selection
  // Refresh runs only while the lanes are idle. Otherwise loads and lane requests
  // take turns when both wait, and the lanes take turns between themselves.
  assign load_want = load_active & ld_valid & (load_rows != 10'(ROWS));
  assign refresh_write_want = refresh_active & (buffer_count != '0) & ~head_written;
  assign refresh_read_want = refresh_active & (refresh_read_row != 10'(ROWS))
                           & (refresh_held != HELD_BITS'(REFRESH_DEPTH));
  assign refresh_read_store = refresh_read_touched ? enc_target : enc_primary;

  always_comb begin
    logic lane_pick;
    issue = 1'b0;
    issue_store = '0;
    issue_row = '0;
    issue_write = 1'b0;
    issue_wdata = slot_wdata[0];
    issue_lanes = '0;
    issue_refresh = 1'b0;
    issue_load = 1'b0;
    issue_refresh_read = 1'b0;
    issue_refresh_write = 1'b0;
    slot_issue = '0;
    lane_pick = (slot_valid == 2'b11) ? lane_favour : slot_valid[1];
    if (request_free) begin
      if (refresh_write_want) begin
        issue = 1'b1;
        issue_refresh_write = 1'b1;
        issue_store = enc_target;
        issue_row = refresh_write_row;
        issue_write = 1'b1;
        issue_wdata = buffer_data[buffer_read];
      end else if (refresh_read_want) begin
        issue = 1'b1;
        issue_refresh_read = 1'b1;
        issue_refresh = 1'b1;
        issue_store = refresh_read_store;
        issue_row = refresh_read_row;
      end else if (load_want & (load_first | (slot_valid == 2'b00))) begin
        issue = 1'b1;
        issue_load = 1'b1;
        issue_store = load_store;
        issue_row = load_rows;
        issue_write = 1'b1;
        issue_wdata = ld_data;
      end else if (|slot_valid) begin
        issue = 1'b1;
        issue_store = slot_store[lane_pick];
        issue_row = slot_row[lane_pick];
        issue_write = slot_write[lane_pick];
        issue_wdata = slot_wdata[lane_pick];
        if (slot_merge) begin
          slot_issue = 2'b11;
          issue_lanes = 2'b11;
        end else begin
          slot_issue[lane_pick] = 1'b1;
          issue_lanes[lane_pick] = ~slot_write[lane_pick];
        end
      end
    end
  end

  assign ld_ready = issue_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_favour <= 1'b0;
      load_first <= 1'b0;
    end else begin
      if (|slot_issue) begin
        lane_favour <= ~slot_issue[1];
      end
      if (issue_load) begin
        load_first <= 1'b0;
      end else if (load_want & issue) begin
        load_first <= 1'b1;
      end
    end
  end

  // store request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else if (request_free) begin
      request_valid <= issue ? (4'b0001 << issue_store) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free & issue) begin
      request_row <= issue_row;
      request_write <= issue_write;
      request_lanes <= issue_lanes;
      request_refresh <= issue_refresh;
      request_store <= issue_store;
      request_touch <= issue_write & (|slot_issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int store = 0; store < 4; store++) begin
      if (request_free & issue & (issue_store == 2'(store))) begin
        store_row[store] <= issue_row;
        store_write[store] <= issue_write;
      end
    end
  end

  logic request_wdata_clk;

  cdfa_clock_gate u_request_wdata_gate (
    .clk         (clk),
    .enable      (rst | (request_free & issue & issue_write)),
    .test_enable (scan_en),
    .gated_clk   (request_wdata_clk)
  );

  always_ff @(posedge request_wdata_clk) begin
    request_wdata <= issue_wdata;
  end

  // response tags, two cycles behind the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      response_lanes <= '0;
      response_refresh <= 1'b0;
    end else begin
      tag1_valid <= |(request_valid & c_req_grant) & ~request_write;
      tag2_valid <= tag1_valid;
      response_lanes <= tag2_valid ? tag2_lanes : 2'b00;
      response_refresh <= tag2_valid & tag2_refresh;
    end
  end

  always_ff @(posedge clk) begin
    tag1_lanes <= request_lanes;
    tag1_refresh <= request_refresh;
    tag1_store <= request_store;
    tag2_lanes <= tag1_lanes;
    tag2_refresh <= tag1_refresh;
    tag2_store <= tag1_store;
  end

  logic response_clk;

  cdfa_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst | tag2_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= c_rsp_data[tag2_store];
  end

  // port 0 of a candidate store always wins, so read data follow the grant by two cycles
  always_ff @(posedge clk) begin
    if (~rst & tag2_valid) begin
      assert (c_rsp_valid[tag2_store])
        else $error("candidate store response missing");
    end
  end

  assign cs_rsp_valid = response_lanes;
  assign cs_rsp_data[0] = response_data;
  assign cs_rsp_data[1] = response_data;

  // touched map
  always_ff @(posedge clk) begin
    if (rst | enc_start) begin
      touched <= '0;
    end else if (request_touch & |(request_valid & c_req_grant)) begin
      touched[request_row] <= 1'b1;
    end
  end

  // The touched bit of the next refresh read is looked up a cycle ahead, which keeps
  // the 768-way select out of the issue path.
  assign touched_padded = {256'b0, touched};
  assign touched_index = refresh_read_row + 1'b1;

  always_ff @(posedge clk) begin
    if (refresh_start) begin
      refresh_read_touched <= touched[0];
    end else if (issue_refresh_read) begin
      refresh_read_touched <= touched_padded[touched_index];
    end
  end

  // load sequencing
  assign load_take = load_valid & ~load_active & ~load_hold[load_set];
  assign load_ready = load_take;
  assign load_finish = load_active & load_fetched & (load_rows == 10'(ROWS)) & ~request_valid[load_store];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_store <= '0;
      load_rows <= '0;
      load_fetched <= 1'b0;
      load_fault <= 1'b0;
      ld_start <= 1'b0;
      load_done <= 1'b0;
      load_error <= 1'b0;
      load_held <= 1'b0;
    end else begin
      ld_start <= load_take;
      load_done <= load_finish;
      load_error <= load_finish & load_fault;
      load_held <= load_valid & ~load_take;
      if (load_take) begin
        load_active <= 1'b1;
        load_store <= load_set;
        load_rows <= '0;
        load_fetched <= 1'b0;
        load_fault <= 1'b0;
      end else if (load_finish) begin
        load_active <= 1'b0;
      end
      if (issue_load) begin
        load_rows <= load_rows + 1'b1;
      end
      if (ld_done) begin
        load_fetched <= 1'b1;
        load_fault <= ld_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      ld_base <= cfg_set_base[load_set];
    end
  end

  // refresh copy and save
  assign sv_valid = (buffer_count != '0) & ~head_sent;
  assign sv_data = buffer_data[buffer_read];
  assign sv_fire = sv_valid & sv_ready;
  assign buffer_push = response_refresh;
  assign buffer_pop = (buffer_count != '0) & (head_written | issue_refresh_write) & (head_sent | sv_fire);

  for (genvar row = 0; row < REFRESH_DEPTH; row++) begin : g_buffer
    logic row_clk;

    cdfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (buffer_push & (buffer_write == POINTER_BITS'(row)))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      buffer_data[row] <= {16'h0000, response_data[239:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_active <= 1'b0;
      refresh_read_row <= '0;
      refresh_write_row <= '0;
      refresh_held <= '0;
      refresh_saved <= 1'b0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      head_written <= 1'b0;
      head_sent <= 1'b0;
      sv_start <= 1'b0;
      refresh_done <= 1'b0;
      save_done <= 1'b0;
      save_error <= 1'b0;
    end else begin
      sv_start <= refresh_start;
      save_done <= sv_done;
      save_error <= sv_done & sv_error;
      refresh_done <= 1'b0;
      if (refresh_start) begin
        refresh_active <= 1'b1;
        refresh_read_row <= '0;
        refresh_write_row <= '0;
        refresh_saved <= 1'b0;
      end
      if (issue_refresh_read) begin
        refresh_read_row <= refresh_read_row + 1'b1;
      end
      if (issue_refresh_write) begin
        refresh_write_row <= refresh_write_row + 1'b1;
      end
      refresh_held <= refresh_held + HELD_BITS'(issue_refresh_read) - HELD_BITS'(buffer_pop);
      if (buffer_push) begin
        buffer_write <= (buffer_write == POINTER_BITS'(REFRESH_DEPTH - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == POINTER_BITS'(REFRESH_DEPTH - 1)) ? '0 : buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + HELD_BITS'(buffer_push) - HELD_BITS'(buffer_pop);
      if (buffer_pop) begin
        head_written <= 1'b0;
        head_sent <= 1'b0;
      end else begin
        if (issue_refresh_write) begin
          head_written <= 1'b1;
        end
        if (sv_fire) begin
          head_sent <= 1'b1;
        end
      end
      if (sv_done) begin
        refresh_saved <= 1'b1;
      end
      if (refresh_active & refresh_saved & (refresh_write_row == 10'(ROWS)) & ~request_valid[enc_target]) begin
        refresh_active <= 1'b0;
        refresh_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_start) begin
      sv_base <= cfg_set_base[enc_target];
    end
  end

  // loaded bits
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else begin
      for (int set = 0; set < 4; set++) begin
        if ((load_take & (load_set == 2'(set)))
            | (enc_start & enc_refresh & (enc_target == 2'(set)))
            | (target_invalidate & (target_invalidate_set == 2'(set)))) begin
          loaded[set] <= 1'b0;
        end else if ((load_finish & ~load_fault & (load_store == 2'(set)))
                     | (refresh_done & (enc_target == 2'(set)))) begin
          loaded[set] <= 1'b1;
        end
      end
    end
  end

endmodule
