`timescale 1ns/1ps

module cdfa_context_store_tb;

  localparam logic [31:0] MEMORY_BASE = 32'h0010_0000;
  localparam logic [31:0] SET_STRIDE = 32'h0000_8000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  always #0.476 clk = ~clk;

  int errors = 0;
  bit wrong_reference = 1'b0;

  // configuration and frame control
  logic [3:0][31:0] cfg_set_base;
  logic             load_valid = 1'b0;
  logic [1:0]       load_set = '0;
  logic             load_ready;
  logic [3:0]       load_hold = '0;
  logic [3:0]       loaded;
  logic             load_active;
  logic             load_held;
  logic             load_done;
  logic             load_error;
  logic             save_done;
  logic             save_error;
  logic             enc_start = 1'b0;
  logic [1:0]       enc_primary = '0;
  logic             enc_refresh = 1'b0;
  logic [1:0]       enc_target = '0;
  logic             target_invalidate = 1'b0;
  logic [1:0]       target_invalidate_set = '0;
  logic             refresh_start = 1'b0;
  logic             refresh_done;

  // lanes
  logic [1:0]        cs_req_valid = '0;
  logic [1:0][9:0]   cs_req_row = '0;
  logic [1:0]        cs_req_target = '0;
  logic [1:0]        cs_req_write = '0;
  logic [1:0][255:0] cs_req_wdata = '0;
  logic [1:0]        cs_req_grant;
  logic [1:0]        cs_rsp_valid;
  logic [1:0][255:0] cs_rsp_data;

  // candidate store port 0
  logic [3:0]        c_req_valid;
  logic [3:0][9:0]   c_req_row;
  logic [3:0][1:0]   c_req_halves;
  logic [3:0]        c_req_write;
  logic [3:0][255:0] c_req_wdata;
  logic [3:0]        c_req_grant;
  logic [3:0]        c_rsp_valid;
  logic [3:0][255:0] c_rsp_data;

  // manager link
  logic         ld_start;
  logic [31:0]  ld_base;
  logic         ld_valid;
  logic         ld_ready;
  logic [255:0] ld_data;
  logic         ld_done;
  logic         ld_error;
  logic         sv_start;
  logic [31:0]  sv_base;
  logic         sv_valid;
  logic         sv_ready;
  logic [255:0] sv_data;
  logic         sv_done;
  logic         sv_error;

  // AXI
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = '0;

  cdfa_context_store dut (.*);

  cdfa_axi_manager u_axi_manager (.*);

  // behavioural candidate stores, port 0 only
  logic [255:0] store_rows [4][768];
  int           store_reads [4];
  logic [3:0]   read_first;
  logic [3:0]   read_second;
  logic [3:0][255:0] data_first;
  logic [3:0][255:0] data_second;

  assign c_req_grant = c_req_valid;
  assign c_rsp_valid = read_second;
  assign c_rsp_data = data_second;

  always @(posedge clk) begin
    for (int store = 0; store < 4; store++) begin
      read_first[store] <= c_req_valid[store] & ~c_req_write[store];
      data_first[store] <= store_rows[store][c_req_row[store]];
      read_second[store] <= read_first[store];
      data_second[store] <= data_first[store];
      if (c_req_valid[store]) begin
        if (c_req_halves[store] != 2'b11) begin
          $error("context store request without both halves");
        end
        if (c_req_write[store]) begin
          store_rows[store][c_req_row[store]] <= c_req_wdata[store];
        end else begin
          store_reads[store]++;
        end
      end
    end
  end

  // AXI memory: set k at MEMORY_BASE + SET_STRIDE k
  logic [255:0] memory [logic [31:0]];
  int           read_fault_burst = -1;
  int           write_fault_burst = -1;
  int           read_bursts_seen = 0;
  int           write_bursts_seen = 0;
  int           max_outstanding = 0;
  logic [31:0]  read_queue [$];
  logic [31:0]  write_queue [$];
  int           response_queue [$];

  function automatic logic [255:0] pattern(input int set, input int row, input int salt);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = 32'(set * 32'h0100_0000 + row * 32'h0001_0000 + word * 32'h0000_1111 + salt);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (axi_arvalid & axi_arready) begin
      if ((axi_arlen != 8'd15) | (axi_arsize != 3'd5) | (axi_arburst != 2'b01)) begin
        $error("read burst shape");
      end
      read_queue.push_back(axi_araddr);
      if (read_queue.size() > max_outstanding) begin
        max_outstanding = read_queue.size();
      end
    end
    axi_arready <= ($urandom_range(3) != 0);
  end

  initial begin
    forever begin
      @(negedge clk);
      if (read_queue.size() != 0) begin
        logic [31:0] address;
        logic        fault;
        address = read_queue[0];
        fault = (read_bursts_seen == read_fault_burst);
        for (int beat = 0; beat < 16; beat++) begin
          while ($urandom_range(3) == 0) begin
            @(negedge clk);
          end
          axi_rvalid <= 1'b1;
          axi_rdata <= memory.exists((address >> 5) + 32'(beat)) ? memory[(address >> 5) + 32'(beat)] : '0;
          axi_rresp <= (fault & (beat == 7)) ? 2'b10 : 2'b00;
          axi_rlast <= (beat == 15);
          forever begin
            #0.1;
            if (axi_rready) break;
            @(negedge clk);
          end
          @(negedge clk);
          axi_rvalid <= 1'b0;
        end
        void'(read_queue.pop_front());
        read_bursts_seen++;
      end
    end
  end

  logic [31:0] write_address;
  int          write_beat = 0;

  always @(posedge clk) begin
    if (axi_awvalid & axi_awready) begin
      if ((axi_awlen != 8'd15) | (axi_awsize != 3'd5) | (axi_awburst != 2'b01)) begin
        $error("write burst shape");
      end
      write_queue.push_back(axi_awaddr);
    end
    if (axi_wvalid & axi_wready) begin
      if (write_queue.size() == 0) begin
        $error("write data before its address in this model");
      end else begin
        write_address = write_queue[0];
        if (axi_wstrb != '1) begin
          $error("write strobes not all ones");
        end
        memory[(write_address >> 5) + 32'(write_beat)] = axi_wdata;
        if (axi_wlast != (write_beat == 15)) begin
          $error("wlast on beat %0d", write_beat);
        end
        if (write_beat == 15) begin
          write_beat = 0;
          void'(write_queue.pop_front());
          response_queue.push_back(write_bursts_seen);
          write_bursts_seen++;
        end else begin
          write_beat++;
        end
      end
    end
    if (axi_bvalid & axi_bready) begin
      void'(response_queue.pop_front());
    end
    axi_awready <= ($urandom_range(3) != 0);
    axi_wready <= ($urandom_range(3) != 0);
  end

  always @(posedge clk) begin
    if (~axi_bvalid | axi_bready) begin
      int pending;
      pending = response_queue.size() - ((axi_bvalid & axi_bready) ? 1 : 0);
      if ((pending > 0) && ($urandom_range(1) == 1)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= (response_queue[(axi_bvalid & axi_bready) ? 1 : 0] == write_fault_burst) ? 2'b10 : 2'b00;
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // lane response checking
  logic [255:0] expected [2][$];
  int           cycle = 0;
  int           grant_cycle [2][$];
  int           latency_max = 0;
  int           latency_min = 1000;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (cs_rsp_valid[lane]) begin
        if (expected[lane].size() == 0) begin
          $error("lane %0d: response without request", lane);
          errors++;
        end else begin
          logic [255:0] want;
          want = expected[lane].pop_front();
          begin
            int latency;
            latency = cycle - grant_cycle[lane].pop_front();
            latency_max = (latency > latency_max) ? latency : latency_max;
            latency_min = (latency < latency_min) ? latency : latency_min;
          end
          if (cs_rsp_data[lane] !== want) begin
            $error("lane %0d: response %h, expected %h", lane, cs_rsp_data[lane], want);
            errors++;
          end
        end
      end
    end
  end

  // response data hold between responses
  // The refresh copy's reads load the response register without a lane response, so the
  // check rests from refresh_start to refresh_done.
  logic         copy_running = 1'b0;
  logic [255:0] held_response;
  logic         held_known = 1'b0;
  int           hold_faults = 0;

  always @(posedge clk) begin
    if (refresh_start) begin
      copy_running <= 1'b1;
    end else if (refresh_done) begin
      copy_running <= 1'b0;
    end
    if (rst || copy_running || refresh_start) begin
      held_known <= 1'b0;
    end else if (cs_rsp_valid != 2'b00) begin
      held_response <= cs_rsp_data[0];
      held_known <= 1'b1;
    end else if (held_known && cs_rsp_data[0] !== held_response) begin
      if (hold_faults < 4) begin
        $error("response data changed without a response");
      end
      hold_faults++;
      errors++;
    end
  end

  // A command shows as neither active nor held only in its first cycle, and only when no
  // load was active then. In its last cycle the store takes it, and the load shows active
  // in the next.
  int  gap_passed = 0;
  int  gap_failed = 0;
  int  gap_commands = 0;
  int  gap_cycles = 0;
  bit  command_open = 1'b0;
  bit  active_at_arrival;
  bit  start_due = 1'b0;
  int  gaps_seen = 0;

  always @(posedge clk) begin
    if (start_due) begin
      if (load_active) begin
        gap_passed++;
      end else begin
        gap_failed++;
        $error("load not active in the cycle after the store took it");
      end
    end
    start_due = 1'b0;
    if (rst || !load_valid) begin
      command_open = 1'b0;
    end else begin
      if (!command_open) begin
        command_open = 1'b1;
        active_at_arrival = load_active;
        gap_cycles = 0;
      end
      if (!load_active && !load_held) begin
        gap_cycles++;
      end
      if (load_ready) begin
        gap_commands++;
        gaps_seen += gap_cycles;
        if (gap_cycles == (active_at_arrival ? 0 : 1)) begin
          gap_passed++;
        end else begin
          gap_failed++;
          $error("command %0d: %0d cycles with neither load active nor load held, arrived %0s a load ran",
                 gap_commands, gap_cycles, active_at_arrival ? "while" : "when no");
        end
        command_open = 1'b0;
        start_due = 1'b1;
      end
    end
  end

  // reference of the candidate sets as the lanes see them
  logic [255:0] reference [4][768];

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic run_load(input int set, input bit expect_fault);
    bit done_seen;
    bit error_seen;
    load_valid <= 1'b1;
    load_set <= 2'(set);
    forever begin
      #0.1;
      if (load_ready) break;
      @(negedge clk);
    end
    @(negedge clk);
    load_valid <= 1'b0;
    done_seen = 0;
    error_seen = 0;
    @(negedge clk);
    check(loaded[set] == 1'b0, $sformatf("load %0d: loaded bit not cleared at load start (%b)", set, loaded));
    while (!done_seen) begin
      @(negedge clk);
      if (load_done) begin
        done_seen = 1;
        error_seen = load_error;
      end
    end
    @(negedge clk);
    check(error_seen == expect_fault, $sformatf("load %0d: load_error %0d", set, error_seen));
    check(loaded[set] == !expect_fault, $sformatf("load %0d: loaded bit %0d", set, loaded[set]));
    check(load_active == 1'b0, "load still active");
    for (int row = 0; row < 768; row++) begin
      check(store_rows[set][row] === memory[((MEMORY_BASE + SET_STRIDE * 32'(set)) >> 5) + 32'(row)],
            $sformatf("load %0d: row %0d", set, row));
    end
  endtask

  // raises load_valid at a falling edge and returns once the store has taken the command
  task automatic issue_command(input int set);
    load_valid <= 1'b1;
    load_set <= 2'(set);
    forever begin
      #0.1;
      if (load_ready) break;
      @(negedge clk);
    end
    @(negedge clk);
    load_valid <= 1'b0;
  endtask

  task automatic wait_load_done();
    do begin
      @(negedge clk);
    end while (!load_done);
  endtask

  // a second command arriving during a load, in the cycle of its finish and in each of the
  // four cycles after it
  task automatic load_gap_sweep();
    for (int offset = -2; offset <= 3; offset++) begin
      issue_command(1);
      if (offset == -2) begin
        repeat (100) @(negedge clk);
      end else begin
        do begin
          @(negedge clk);
        end while (!dut.load_finish);
        repeat (offset + 1) @(negedge clk);
      end
      issue_command(2);
      wait_load_done();
    end
    @(negedge clk);
  endtask

  task automatic lane_request(input int lane, input int row, input bit target, input bit write, input logic [255:0] wdata);
    int store;
    cs_req_valid[lane] <= 1'b1;
    cs_req_row[lane] <= 10'(row);
    cs_req_target[lane] <= target;
    cs_req_write[lane] <= write;
    cs_req_wdata[lane] <= wdata;
    forever begin
      #0.1;
      if (cs_req_grant[lane]) break;
      @(negedge clk);
    end
    @(negedge clk);
    cs_req_valid[lane] <= 1'b0;
    store = target ? int'(enc_target) : int'(enc_primary);
    if (write) begin
      reference[store][row] = wdata;
    end else begin
      expected[lane].push_back(reference[store][row]);
      grant_cycle[lane].push_back(cycle);
    end
  endtask

  int  touched_rows [$];
  bit  touched_map [768];
  int  cycles;

  initial begin
    if ($test$plusargs("wrong_reference")) begin
      wrong_reference = 1'b1;
    end
    for (int set = 0; set < 4; set++) begin
      cfg_set_base[set] = MEMORY_BASE + SET_STRIDE * 32'(set);
      for (int row = 0; row < 768; row++) begin
        memory[((MEMORY_BASE + SET_STRIDE * 32'(set)) >> 5) + 32'(row)] = pattern(set, row, 0);
        store_rows[set][row] = '1;
      end
    end
    repeat (20) @(negedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);
    check(loaded == 4'b0000, "loaded bits after reset");

    // loads with OKAY, one held first
    load_hold <= 4'b0001;
    load_valid <= 1'b1;
    load_set <= 2'd0;
    repeat (10) @(negedge clk);
    check(load_held == 1'b1, "held load not reported");
    check(load_active == 1'b0, "held load started");
    load_valid <= 1'b0;
    load_hold <= 4'b0000;
    @(negedge clk);
    for (int set = 0; set < 4; set++) begin
      run_load(set, 0);
    end
    check(loaded == 4'b1111, "loaded bits after four loads");
    check(max_outstanding > 1, $sformatf("read bursts outstanding at most %0d", max_outstanding));
    $display("loads: four sets, %0d read bursts outstanding at most", max_outstanding);

    // f: the cycle between two loads
    load_gap_sweep();

    // load with SLVERR in its 30th burst
    read_fault_burst = read_bursts_seen + 29;
    run_load(3, 1);
    read_fault_burst = -1;
    run_load(3, 0);

    for (int set = 0; set < 4; set++) begin
      for (int row = 0; row < 768; row++) begin
        reference[set][row] = store_rows[set][row];
      end
    end

    // encode with refresh: primary C1, target C2
    enc_primary <= 2'd1;
    enc_target <= 2'd2;
    enc_refresh <= 1'b1;
    enc_start <= 1'b1;
    @(negedge clk);
    enc_start <= 1'b0;
    @(negedge clk);
    check(loaded == 4'b1011, "target loaded bit not cleared at enc_start");

    // both lanes on one primary row in one cycle
    begin
      int reads_before;
      reads_before = store_reads[1];
      fork
        lane_request(0, 100, 0, 0, '0);
        lane_request(1, 100, 0, 0, '0);
      join
      repeat (8) @(negedge clk);
      check(store_reads[1] - reads_before == 1, $sformatf("merged read took %0d store reads", store_reads[1] - reads_before));
    end

    // random lane traffic, lane 0 on the update tile
    fork
      begin
        for (int index = 0; index < 400; index++) begin
          int row;
          row = $urandom_range(767);
          case ($urandom_range(3))
            0: lane_request(0, row, 0, 0, '0);
            1: lane_request(0, row, 1, 0, '0);
            default: begin
              lane_request(0, row, 1, 1, pattern(7, row, index));
              if (!touched_map[row]) begin
                touched_map[row] = 1;
                touched_rows.push_back(row);
              end
            end
          endcase
        end
      end
      begin
        for (int index = 0; index < 400; index++) begin
          if ($urandom_range(1) == 0) begin
            @(negedge clk);
          end
          lane_request(1, $urandom_range(767), 0, 0, '0);
        end
      end
    join
    repeat (10) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      check(expected[lane].size() == 0, $sformatf("lane %0d: %0d responses missing", lane, expected[lane].size()));
    end
    $display("lanes: %0d rows touched in the target, read latency %0d to %0d cycles", touched_rows.size(),
             latency_min, latency_max);

    // refresh copy and save
    refresh_start <= 1'b1;
    @(negedge clk);
    refresh_start <= 1'b0;
    cycles = 0;
    while (!refresh_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "refresh did not end");
      end
    end
    @(negedge clk);
    $display("refresh: %0d cycles", cycles);
    check(loaded == 4'b1111, "target loaded bit not set at refresh_done");
    for (int row = 0; row < 768; row++) begin
      logic [255:0] want;
      want = touched_map[row] ? reference[2][row] : reference[1][row];
      if (!wrong_reference) begin
        want[255:240] = 16'h0000;
      end
      check(store_rows[2][row] === want, $sformatf("refresh: target row %0d", row));
      check(memory[((MEMORY_BASE + SET_STRIDE * 32'd2) >> 5) + 32'(row)] === want, $sformatf("save: row %0d", row));
    end

    // target invalidate and save error
    target_invalidate <= 1'b1;
    target_invalidate_set <= 2'd2;
    @(negedge clk);
    target_invalidate <= 1'b0;
    @(negedge clk);
    check(loaded == 4'b1011, "target_invalidate");
    enc_start <= 1'b1;
    @(negedge clk);
    enc_start <= 1'b0;
    write_fault_burst = write_bursts_seen + 47;
    refresh_start <= 1'b1;
    @(negedge clk);
    refresh_start <= 1'b0;
    begin
      bit error_seen;
      error_seen = 0;
      while (!refresh_done) begin
        @(negedge clk);
        if (save_done) begin
          error_seen = save_error;
        end
      end
      check(error_seen, "save_error not reported for BRESP SLVERR");
    end
    for (int row = 0; row < 768; row++) begin
      logic [255:0] want;
      want = reference[1][row];
      want[255:240] = 16'h0000;
      check(store_rows[2][row] === want, $sformatf("second refresh: target row %0d", row));
    end

    $display("response hold: %0d changes without a response", hold_faults);
    $display("load gap: %0d commands, %0d cycles with neither load active nor load held", gap_commands, gaps_seen);
    $display("CASE f: %0d passed, %0d failed", gap_passed, gap_failed);
    errors += gap_failed;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
