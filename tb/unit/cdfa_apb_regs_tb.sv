`timescale 1ns/1ps

module cdfa_apb_regs_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [15:0][31:0] cfg_map;
  logic [3:0][31:0]  cfg_set_base;
  logic              cfg_valid;
  logic              load_valid;
  logic [1:0]        load_set;
  logic              load_ready;

  logic [3:0]       loaded = '0;
  logic             load_active = 1'b0;
  logic             load_held;
  logic             load_done = 1'b0;
  logic             load_error = 1'b0;
  logic             save_done = 1'b0;
  logic             save_error = 1'b0;
  logic             encode_busy = 1'b0;
  logic             decision_event = 1'b0;
  logic [1:0]       decision_primary = '0;
  logic             decision_refresh = 1'b0;
  logic [1:0]       decision_target = '0;
  logic             decision_token_error = 1'b0;
  logic             decision_header_error = 1'b0;
  logic [15:0]      decision_frame = '0;
  logic [3:0][39:0] totals = '0;
  logic [15:0]      sweep_cycles = '0;
  logic [15:0]      sweep_latency = '0;
  logic [7:0]       decision_cycles = '0;
  logic [1:0]       token_error_inc = '0;
  logic [1:0]       replay_error = '0;

  // longest wait of each access, in wait states
  localparam int READ_WAITS = 2;
  localparam int WRITE_WAITS = 2;
  localparam int CONFIG_WAITS = 2;
  localparam int CONFIG_TRANSFER_WAITS = 7;
  localparam int LOAD_WAITS = 5;
  localparam int LOAD_QUICK_WAITS = 2;
  localparam int LEAST_WAITS = 2;
  localparam int HOLD_FOREVER = 1_000_000;

  int errors = 0;
  int loads_seen = 0;
  int load_delay = 0;
  int ready_count = 0;
  realtime last_load_time = 0;
  realtime reset_end_time = 0;
  logic [1:0] last_load_set;
  bit wrong_reference = 1'b0;
  int loaded_sets [$];
  longint clk_cycle = 0;
  longint start_cycle = -1;
  realtime start_time [4] = '{0, 0, 0, 0};
  longint  start_cycle_of [4] = '{0, 0, 0, 0};

  realtime clk_half = 0.476;

  always #(clk_half) clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  cdfa_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  cdfa_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  cdfa_apb_regs #(
    .SCORE_SLICES (32)
  ) dut (
    .pclk                  (pclk),
    .prst                  (prst),
    .clk                   (clk),
    .rst                   (rst),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .apb_irq               (apb_irq),
    .cfg_map               (cfg_map),
    .cfg_set_base          (cfg_set_base),
    .cfg_valid             (cfg_valid),
    .load_valid            (load_valid),
    .load_set              (load_set),
    .load_ready            (load_ready),
    .loaded                (loaded),
    .load_active           (load_active),
    .load_held             (load_held),
    .load_done             (load_done),
    .load_error            (load_error),
    .save_done             (save_done),
    .save_error            (save_error),
    .encode_busy           (encode_busy),
    .decision_event        (decision_event),
    .decision_primary      (decision_primary),
    .decision_refresh      (decision_refresh),
    .decision_target       (decision_target),
    .decision_token_error  (decision_token_error),
    .decision_header_error (decision_header_error),
    .decision_frame        (decision_frame),
    .totals                (totals),
    .sweep_cycles          (sweep_cycles),
    .sweep_latency         (sweep_latency),
    .decision_cycles       (decision_cycles),
    .token_error_inc       (token_error_inc),
    .replay_error          (replay_error)
  );

  // Context store stand-in: takes a load after load_delay cycles and shows a waiting
  // command as held from its second cycle. With align_start set it takes the waiting
  // command align_offset cycles after the next request reaches the core instead, where -1
  // is the cycle before, seen at the first stage of the core's synchronizer. It takes
  // nothing while rst is high, so a command that a core reset fails to drop is loaded
  // after the reset and shows.
  bit   align_start = 1'b0;
  int   align_offset = 0;
  int   since_arrival = 0;
  logic arrival_now;
  logic arrival_next;
  logic align_fire;

  assign arrival_now = dut.load_req_c & ~dut.load_ack_c & ~dut.idle_c;
  assign arrival_next = dut.u_load_req_sync.stage1 & ~dut.load_req_c & ~dut.load_ack_c & ~dut.idle_c;
  assign align_fire = align_offset < 0 ? arrival_next : align_offset == 0 ? arrival_now : since_arrival == align_offset;
  assign load_ready = load_valid & ~rst & (align_start ? align_fire : ready_count >= load_delay);

  always @(posedge clk) begin
    if (arrival_now && load_valid) begin
      since_arrival <= 1;
    end else if (since_arrival > 0) begin
      since_arrival <= since_arrival + 1;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (rst || !load_valid) begin
      ready_count <= 0;
    end else begin
      ready_count <= ready_count + 1;
    end
    if (rst) begin
      load_held <= 1'b0;
    end else begin
      load_held <= load_valid & ~load_ready;
    end
    if (!rst && load_valid && load_ready) begin
      loads_seen <= loads_seen + 1;
      last_load_set <= load_set;
      last_load_time <= $realtime;
      loaded_sets.push_back(int'(load_set));
      start_cycle <= clk_cycle;
      start_time[load_set] <= $realtime;
      start_cycle_of[load_set] <= clk_cycle;
    end
  end

  // Load requests as they reach the core, with whether a command was waiting there. The
  // request is seen through the core's own synchronizer.
  int      arrivals = 0;
  bit      arrival_waiting = 1'b0;
  longint  arrival_cycle = -1;

  always @(posedge clk) begin
    if (dut.load_req_c && !dut.load_ack_c && !dut.idle_c) begin
      arrivals <= arrivals + 1;
      arrival_waiting <= load_valid;
      arrival_cycle <= clk_cycle;
    end
  end

  // the APB copy of load held, with the time of its last change
  logic    held_copy = 1'b0;
  realtime held_copy_change = 0;

  always @(posedge pclk) begin
    if (dut.in_status[5] !== held_copy) begin
      held_copy <= dut.in_status[5];
      held_copy_change <= $realtime;
    end
  end

  // case labels and their counts
  string case_name = "";
  int case_passed = 0;
  int case_failed = 0;

  task automatic begin_case(input string name);
    case_name = name;
    case_passed = 0;
    case_failed = 0;
  endtask

  task automatic end_case();
    $display("CASE %s: %0d passed, %0d failed", case_name, case_passed, case_failed);
    case_name = "";
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      case_passed++;
    end else begin
      case_failed++;
      fail(what);
    end
  endtask

  // Wait states of every access, counted at the pins in the middle of each pclk cycle,
  // because the driver's assignments act at once. A LOAD that finds the core in reset and
  // a configuration write that meets no image transfer have the short limits. With a clk
  // period above 2 ns, where the table does not apply, only the floor is held.
  int      monitor_waits = 0;
  int      monitor_cycle = 0;
  bit      monitor_open = 1'b0;
  bit      monitor_write;
  logic [11:0] monitor_address;
  logic [3:0]  monitor_strobe;
  bit      monitor_in_reset;
  bit      monitor_image_busy;
  bit      monitor_breached;
  int      monitor_limit;
  int      accesses_measured = 0;
  int      accesses_aborted = 0;
  int      longest_wait [4] = '{0, 0, 0, 0};

  function automatic int access_kind(input bit write, input logic [11:0] address, input logic [3:0] strobe);
    if (!write) return 0;
    if (address[11:2] == 10'h004 && strobe[0]) return 3;
    if (address[11:4] == 8'h03 || address[11:6] == 6'h01) return 2;
    return 1;
  endfunction

  function automatic int access_limit(input int kind, input bit in_reset, input bit image_busy);
    if (clk_half > 1.0) begin
      return HOLD_FOREVER;
    end
    case (kind)
      0: return READ_WAITS;
      2: return image_busy ? CONFIG_TRANSFER_WAITS : CONFIG_WAITS;
      3: return in_reset ? LOAD_QUICK_WAITS : LOAD_WAITS;
      default: return WRITE_WAITS;
    endcase
  endfunction

  always @(negedge pclk) begin
    if (!presetn || !apb_psel) begin
      if (monitor_open) begin
        accesses_aborted++;
      end
      monitor_open = 1'b0;
    end else if (!apb_penable) begin
      monitor_open = 1'b1;
      monitor_write = apb_pwrite;
      monitor_address = apb_paddr;
      monitor_strobe = apb_pwrite ? apb_pstrb : 4'b0000;
      monitor_waits = 0;
      monitor_cycle = 0;
      monitor_in_reset = 1'b0;
      monitor_image_busy = 1'b0;
      monitor_breached = 1'b0;
    end else if (monitor_open) begin
      int kind;
      monitor_cycle++;
      if (monitor_cycle == 2) begin
        monitor_in_reset = dut.core_reset_p;
      end
      if (monitor_cycle >= 2) begin
        monitor_image_busy |= dut.image_busy;
      end
      kind = access_kind(monitor_write, monitor_address, monitor_strobe);
      monitor_limit = access_limit(kind, monitor_in_reset, monitor_image_busy);
      if (!apb_pready) begin
        monitor_waits++;
        if (monitor_waits > monitor_limit && !monitor_breached) begin
          monitor_breached = 1'b1;
          check(1'b0, $sformatf("%s of %03x (strobes %b) has reached wait state %0d, beyond the limit of %0d",
                                monitor_write ? "write" : "read", monitor_address, monitor_strobe, monitor_waits,
                                monitor_limit));
        end
      end else begin
        if (monitor_waits > longest_wait[kind] && clk_half <= 1.0) begin
          longest_wait[kind] = monitor_waits;
        end
        check(monitor_waits >= LEAST_WAITS,
              $sformatf("%s of %03x (strobes %b) answered after %0d wait states, before its pin registers held it",
                        monitor_write ? "write" : "read", monitor_address, monitor_strobe, monitor_waits));
        if (!monitor_breached) begin
          check(monitor_waits <= monitor_limit, "wait states");
        end else begin
          $display("%0t %s of %03x completed after %0d wait states", $time, monitor_write ? "write" : "read",
                   monitor_address, monitor_waits);
        end
        accesses_measured++;
        monitor_open = 1'b0;
      end
    end
  end

  // no control output unknown once both resets have acted
  bit outputs_checked = 1'b0;

  always @(posedge clk) begin
    if (outputs_checked && $isunknown({apb_pready, apb_pslverr, apb_irq, apb_prdata, cfg_valid, load_valid, load_set})) begin
      fail("control output unknown after reset");
    end
  end

  // no command at load_valid once the core has seen its reset, judged as each reset ends
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      check(load_valid === 1'b0, $sformatf("load_valid %b (set %0d) at the end of a core reset", load_valid, load_set));
    end
    reset_seen <= rst;
  end

  // the first image that the core takes after a core reset, and when cfg_valid rose
  bit                image_taken = 1'b0;
  logic [15:0][31:0] image_map;
  logic [3:0][31:0]  image_base;
  realtime           valid_rise = 0;

  always @(posedge clk) begin
    if (rst) begin
      image_taken <= 1'b0;
    end else if (cfg_valid && !image_taken) begin
      image_taken <= 1'b1;
      image_map <= cfg_map;
      image_base <= cfg_set_base;
    end
  end

  always @(posedge cfg_valid) begin
    valid_rise = $realtime;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(input string what);
    errors++;
    $display("%0t ERROR %s", $time, what);
  endtask

  // The pins are driven 1 ns after a pclk edge, because Verilator makes the delayed
  // assignments of an initial block immediate and the pin registers would race them.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #1;
    apb_transfer(write, addr, data, strobe, rdata, slverr);
  endtask

  // Starts at once and returns 1 ns after the edge that ends the access, so a call right
  // after another access follows it back to back.
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
    int waited;
    bit finished;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'b0000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    finished = 1'b0;
    while (!finished && waited < 5000) begin
      @(negedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        finished = 1'b1;
      end
      @(posedge pclk);
      #1;
      waited++;
    end
    if (!finished) begin
      fail($sformatf("apb access to %03x never ended", addr));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_abort();
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, 4'hF, unused, slverr);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic slverr;
    apb_write(addr, data, slverr);
    if (slverr) begin
      fail($sformatf("write to %03x got pslverr", addr));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b0, addr, '0, 4'h0, rdata, slverr);
    if (rdata !== expected || slverr !== 1'b0) begin
      fail($sformatf("%s: read %03x = %08x, expected %08x", what, addr, rdata, expected));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, '0, 4'h0, rdata, slverr);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic core_reset(input int pclk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    loaded = '0;
    load_active = 1'b0;
    encode_busy = 1'b0;
    #(10.0 * pclk_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic apb_reset(input int pclk_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(10.0 * pclk_cycles);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic wait_image(input int t, input logic [31:0] map_value, input string what);
    int waited = 0;
    while (!(cfg_valid && cfg_map[t] === map_value) && waited < 200) begin
      @(posedge pclk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("%s: core image MAP[%0d] = %08x valid %b, expected %08x", what, t, cfg_map[t], cfg_valid, map_value));
    end
  endtask

  task automatic pulse_clk(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  logic [31:0] value;
  logic        slverr;
  logic [31:0] irq_before;

  // polls STATUS until load held reads as wanted
  task automatic wait_held(input bit wanted, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_value(12'h014, status);
      polls++;
    end while (status[5] !== wanted && polls < 50);
    if (status[5] !== wanted) begin
      fail($sformatf("%s: STATUS 0x%08x, load held never read %0d", what, status, wanted));
    end
  endtask

  // until the stand-in has no command for 20 cycles
  task automatic wait_store_idle();
    int quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = load_valid ? 0 : quiet + 1;
    end
  endtask

  function automatic int loads_of(input int mark, input int set);
    int count = 0;
    for (int i = mark; i < loaded_sets.size(); i++) begin
      if (loaded_sets[i] == set) begin
        count++;
      end
    end
    return count;
  endfunction

  // a: the second LOAD of a back-to-back pair, with the first command's load started in each
  // clk cycle around the second request's arrival and the APB copy of load held changing
  // during the second write
  task automatic case_a();
    logic [31:0] unused;
    logic    first_error;
    logic    second_error;
    realtime second_start;
    realtime second_end;
    int      mark;
    int      arrivals_before;
    int      rejected = 0;
    int      taken = 0;
    int      start_cycle_hits = 0;
    int      next_cycle_hits = 0;
    int      start_during = 0;
    int      copy_change_during = 0;
    begin_case("a");
    for (int delay = 0; delay <= 240; delay++) begin
      load_delay = delay;
      mark = loaded_sets.size();
      arrivals_before = arrivals;
      @(posedge pclk);
      #1;
      apb_transfer(1'b1, 12'h010, 32'h1, 4'hF, unused, first_error);
      second_start = $realtime;
      apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, second_error);
      second_end = $realtime;
      wait_store_idle();
      check(!first_error, $sformatf("delay %0d: first LOAD, with the slot free, completed with pslverr", delay));
      check(arrivals == arrivals_before + 2,
            $sformatf("delay %0d: %0d requests reached the core", delay, arrivals - arrivals_before));
      check(second_error == arrival_waiting,
            $sformatf("delay %0d: second LOAD pslverr %0d, but a command %0s waiting when it reached the core", delay,
                      second_error, arrival_waiting ? "was" : "was not"));
      check(loads_of(mark, 1) == 1, $sformatf("delay %0d: %0d loads of the first command", delay, loads_of(mark, 1)));
      if (second_error) begin
        rejected++;
        check(loads_of(mark, 2) == 0, $sformatf("delay %0d: rejected LOAD reached the store", delay));
      end else begin
        taken++;
        check(loads_of(mark, 2) == 1,
              $sformatf("delay %0d: LOAD completed without pslverr and %0d loads of it started", delay, loads_of(mark, 2)));
      end
      if (start_time[1] > second_start && start_time[1] < second_end) begin
        start_during++;
      end
      if (held_copy_change > second_start && held_copy_change < second_end) begin
        copy_change_during++;
      end
    end
    load_delay = 0;

    // the waiting load started in the cycle before the second request arrives, in its
    // arrival cycle and in the two after it
    align_start = 1'b1;
    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        align_offset = offset;
        since_arrival = 0;
        mark = loaded_sets.size();
        @(posedge pclk);
        #1;
        apb_transfer(1'b1, 12'h010, 32'h1, 4'hF, unused, first_error);
        apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, second_error);
        align_start = 1'b0;
        wait_store_idle();
        align_start = 1'b1;
        check(!first_error && loads_of(mark, 1) == 1,
              $sformatf("start offset %0d: first LOAD pslverr %0d, %0d loads", offset, first_error, loads_of(mark, 1)));
        check(start_cycle_of[1] - arrival_cycle == offset,
              $sformatf("start offset %0d: the waiting load started %0d cycles after the request arrived", offset,
                        start_cycle_of[1] - arrival_cycle));
        check(second_error == (offset >= 0),
              $sformatf("start offset %0d: request arriving %0s the waiting load started got pslverr %0d", offset,
                        offset < 0 ? "the cycle after" : offset == 0 ? "in the cycle" : "before", second_error));
        check(loads_of(mark, 2) == (second_error ? 0 : 1),
              $sformatf("start offset %0d: pslverr %0d and %0d loads of the second LOAD", offset, second_error,
                        loads_of(mark, 2)));
      end
      repeat (repeat_index % 11) @(posedge clk);
    end
    align_start = 1'b0;
    check(rejected > 0 && taken > 0, $sformatf("the sweep gave %0d rejected and %0d taken", rejected, taken));
    check(start_during > 0, "the held load never started during the second write");
    check(copy_change_during > 0, "the APB copy of load held never changed during the second write");
    $display("case a: %0d rejected, %0d taken, held load started during %0d second writes, held copy changed during %0d",
             rejected, taken, start_during, copy_change_during);
    end_case();
  endtask

  // b: a LOAD during a core reset, in the first pclk cycle after rst_n rises and in the
  // first after STATUS shows the reset over, with a command waiting and the reject flag
  // set before the reset
  task automatic case_b();
    logic [31:0] status;
    logic        during_error;
    logic        after_error;
    int          polls;
    int          mark;
    int          refused_after = 0;
    int          taken_after = 0;
    begin_case("b");
    for (int offset = 0; offset < 11; offset++) begin
      load_delay = HOLD_FOREVER;
      mark = loaded_sets.size();
      apb_write(12'h010, 32'h1, slverr);
      check(!slverr, $sformatf("offset %0d: LOAD with the slot free got pslverr", offset));
      apb_write(12'h010, 32'h2, slverr);
      check(slverr, $sformatf("offset %0d: LOAD behind a waiting command completed without pslverr", offset));
      repeat (offset) @(posedge clk);
      fork
        core_reset(20);
        begin
          polls = 0;
          do begin
            read_value(12'h014, status);
            polls++;
          end while (!status[6] && polls < 20);
          check(status[6], $sformatf("offset %0d: STATUS 0x%08x never showed the core reset", offset, status));
          apb_write(12'h010, 32'h3, during_error);
          check(during_error, $sformatf("offset %0d: LOAD during the core reset completed without pslverr", offset));
        end
      join
      load_delay = 0;

      // rst_n has just risen
      @(posedge pclk);
      #1;
      apb_transfer(1'b1, 12'h010, 32'h0, 4'hF, status, after_error);
      wait_store_idle();
      if (after_error) begin
        refused_after++;
        check(loads_of(mark, 0) == 0, $sformatf("offset %0d: LOAD refused after the reset, but loaded", offset));
      end else begin
        taken_after++;
        check(loads_of(mark, 0) == 1, $sformatf("offset %0d: LOAD taken after the reset, but %0d loads", offset,
                                                loads_of(mark, 0)));
        check(start_cycle_of[0] > arrival_cycle,
              $sformatf("offset %0d: a load started %0d cycles before the LOAD after the reset reached the core", offset,
                        arrival_cycle - start_cycle_of[0]));
      end
      polls = 0;
      do begin
        read_value(12'h014, status);
        polls++;
      end while (status[6] && polls < 20);
      check(!status[6], $sformatf("offset %0d: STATUS 0x%08x still shows the core reset", offset, status));

      // first pclk cycle after STATUS showed the reset over
      @(posedge pclk);
      #1;
      apb_transfer(1'b1, 12'h010, 32'h3, 4'hF, status, after_error);
      wait_store_idle();
      check(!after_error, $sformatf("offset %0d: first LOAD after STATUS showed the reset over got pslverr", offset));
      check(loads_of(mark, 3) == 1, $sformatf("offset %0d: first LOAD after the reset gave %0d loads", offset,
                                              loads_of(mark, 3)));
      check(loads_of(mark, 1) == 0 && loads_of(mark, 2) == 0 && loaded_sets.size() - mark == 1 + loads_of(mark, 0),
            $sformatf("offset %0d: %0d loads after the core reset, of sets %p", offset, loaded_sets.size() - mark,
                      loaded_sets[mark:$]));
    end
    $display("case b: LOAD in the first pclk cycle after rst_n refused %0d times and taken %0d times",
             refused_after, taken_after);
    end_case();
  endtask

  // c: presetn asserted in each pclk cycle of a rejected write
  task automatic case_c();
    logic [31:0] status;
    int          mark;
    int          polls;
    begin_case("c");
    for (int offset = 1; offset <= 8; offset++) begin
      load_delay = HOLD_FOREVER;
      mark = loaded_sets.size();
      write_ok(12'h010, 32'h1);
      wait_held(1'b1, $sformatf("offset %0d: waiting command", offset));
      fork
        apb_write(12'h010, 32'h2, slverr);
      join_none
      wait_pclk(offset);
      disable fork;
      apb_abort();
      apb_reset(5);

      // the waiting command is kept and the next LOAD still meets it
      read_check(12'h000, 32'h4344_4641, $sformatf("offset %0d: ID after the apb reset", offset));
      polls = 0;
      do begin
        read_value(12'h014, status);
        polls++;
      end while (!status[5] && polls < 20);
      check(status[5], $sformatf("offset %0d: STATUS 0x%08x after the apb reset lost the waiting command", offset,
                                 status));
      apb_write(12'h010, 32'h3, slverr);
      check(slverr, $sformatf("offset %0d: LOAD after the apb reset, with a command waiting, taken", offset));
      load_delay = 0;
      wait_held(1'b0, $sformatf("offset %0d: waiting command taken", offset));
      apb_write(12'h010, 32'h3, slverr);
      check(!slverr, $sformatf("offset %0d: retried LOAD got pslverr", offset));
      wait_store_idle();
      check(loads_of(mark, 1) == 1, $sformatf("offset %0d: %0d loads of the waiting command", offset,
                                              loads_of(mark, 1)));
      check(loads_of(mark, 2) == 0, $sformatf("offset %0d: the write cut by the apb reset was loaded", offset));
      check(loads_of(mark, 3) == 1, $sformatf("offset %0d: %0d loads of the retried command", offset,
                                              loads_of(mark, 3)));
    end
    end_case();
  endtask

  // d: LOAD writes with apb_pstrb[0] clear, with the slot free and with a command waiting
  task automatic case_d();
    logic [31:0] unused;
    int          mark;
    int          arrivals_before;
    logic [3:0]  strobes [3] = '{4'b1110, 4'b0000, 4'b0010};
    begin_case("d");
    foreach (strobes[i]) begin
      load_delay = 0;
      mark = loaded_sets.size();
      arrivals_before = arrivals;
      apb_access(1'b1, 12'h010, 32'h3, strobes[i], unused, slverr);
      wait_store_idle();
      check(!slverr, $sformatf("strobes %b: LOAD with the slot free got pslverr", strobes[i]));
      check(arrivals == arrivals_before && loaded_sets.size() == mark,
            $sformatf("strobes %b: LOAD with strobe 0 clear reached the core", strobes[i]));

      load_delay = HOLD_FOREVER;
      write_ok(12'h010, 32'h1);
      wait_held(1'b1, "waiting command");
      arrivals_before = arrivals;
      apb_access(1'b1, 12'h010, 32'h2, strobes[i], unused, slverr);
      check(!slverr, $sformatf("strobes %b: LOAD with a command waiting got pslverr", strobes[i]));
      check(arrivals == arrivals_before, $sformatf("strobes %b: LOAD with strobe 0 clear reached the core", strobes[i]));
      load_delay = 0;
      wait_store_idle();
      check(loaded_sets.size() == mark + 1 && loads_of(mark, 1) == 1,
            $sformatf("strobes %b: the waiting command was not loaded once", strobes[i]));
    end
    end_case();
  endtask

  // e: two LOAD writes back to back, each finding the slot free
  task automatic case_e();
    logic [31:0] unused;
    logic        first_error;
    logic        second_error;
    int          mark;
    begin_case("e");
    for (int delay = 0; delay < 40; delay += 3) begin
      load_delay = delay;
      mark = loaded_sets.size();
      @(posedge pclk);
      #1;
      apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, first_error);
      apb_transfer(1'b1, 12'h010, 32'h3, 4'hF, unused, second_error);
      apb_transfer(1'b0, 12'h000, 32'h0, 4'h0, value, slverr);
      check(value == 32'h4344_4641 && !slverr, $sformatf("delay %0d: ID read right after the pair gave 0x%08x", delay, value));
      wait_store_idle();
      check(!arrival_waiting, $sformatf("delay %0d: the slot was not free for the second LOAD", delay));
      check(!first_error && !second_error, $sformatf("delay %0d: pslverr %0d and %0d", delay, first_error, second_error));
      check(loaded_sets.size() == mark + 2 && loaded_sets[mark] == 2 && loaded_sets[mark + 1] == 3,
            $sformatf("delay %0d: %0d loads after two LOADs", delay, loaded_sets.size() - mark));
    end
    load_delay = 0;
    end_case();
  endtask

  // g: both resets together for 6 pclk cycles, rst_n released first and presetn lag pclk
  // cycles later, with no access after. The all-zero APB copy must reach the core as its
  // image.
  task automatic case_g();
    int waited;
    begin_case("g");
    for (int lag = 1; lag <= 8; lag++) begin
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
      loaded = '0;
      load_active = 1'b0;
      encode_busy = 1'b0;
      wait_pclk(6);
      @(negedge clk);
      rst_n = 1'b1;
      wait_pclk(lag);
      @(negedge pclk);
      presetn = 1'b1;
      waited = 0;
      while (!(cfg_valid && cfg_map == '0 && cfg_set_base == '0) && waited < 40) begin
        @(posedge pclk);
        waited++;
      end
      check(waited < 40, $sformatf("presetn %0d pclk cycles after rst_n: no image %0d pclk cycles after presetn (cfg_valid %b)",
                                   lag, waited, cfg_valid));
      if (waited < 40) begin
        $display("case g: presetn %0d pclk cycles after rst_n, image in the core %0d pclk cycles after presetn", lag,
                 waited);
      end
    end
    end_case();
  endtask

  // h: a status change, then a core reset offset clk cycles later, while the change may be
  // in the crossing. STATUS, DECISION and TOTAL_LO[0] read during the reset must keep
  // their last values.
  task automatic case_h();
    logic [31:0] status;
    logic [31:0] decision;
    logic [31:0] total;
    logic [31:0] expected_decision;
    bit          in_reset;
    int          kept_new = 0;
    int          kept_old = 0;
    begin_case("h");
    for (int offset = 0; offset <= 60; offset++) begin
      @(negedge clk);
      decision_primary = 2'd1;
      decision_refresh = 1'b0;
      decision_target = 2'd0;
      decision_token_error = 1'b1;
      decision_header_error = 1'b1;
      decision_frame = 16'(offset + 1);
      totals[0] = 40'h00_0000_1000 + 40'(offset);
      pulse_clk(decision_event);
      @(negedge clk);
      loaded = 4'b0101;
      wait_pclk(20);
      expected_decision = {16'(offset + 1), 16'h00C1};
      read_check(12'h018, expected_decision, $sformatf("offset %0d: DECISION before", offset));
      read_check(12'h014, 32'h0000_0005, $sformatf("offset %0d: STATUS before", offset));

      @(negedge clk);
      loaded = 4'b0111;
      repeat (offset) @(negedge clk);
      fork
        core_reset(16);
        begin
          read_value(12'h014, status);
          read_value(12'h018, decision);
          read_value(12'h080, total);
          in_reset = !rst_n;
        end
      join
      check(in_reset, $sformatf("offset %0d: reads outlasted the core reset", offset));
      check(status == 32'h0000_0045 || status == 32'h0000_0047,
            $sformatf("offset %0d: STATUS 0x%08x during the core reset, expected 0x045 or 0x047", offset, status));
      check(decision == expected_decision,
            $sformatf("offset %0d: DECISION 0x%08x during the core reset, expected 0x%08x", offset, decision,
                      expected_decision));
      check(total == 32'h1000 + offset,
            $sformatf("offset %0d: TOTAL_LO[0] 0x%08x during the core reset, expected 0x%08x", offset, total,
                      32'h1000 + offset));
      if (status == 32'h0000_0047) begin
        kept_new++;
      end else if (status == 32'h0000_0045) begin
        kept_old++;
      end
      wait_pclk(20);
    end
    $display("case h: STATUS during the reset kept the change %0d times and the value before it %0d times", kept_new,
             kept_old);
    end_case();
  endtask

  // i: a core reset, then presetn falling 0 to 40 ns after rst_n rises, at three clk
  // periods, with no access after. Where prst rises on the pclk edge that starts the image,
  // the core's copy of prst arrives with the request and the core takes nothing, so the
  // image must follow presetn. Within 4 Tp + 4 Tc of presetn's rise the core must hold the
  // copy written before the resets if it took that one, and the all-zero copy otherwise,
  // and the apb reset must not send it a second image.
  task automatic case_i();
    realtime           periods [3] = '{0.952, 1.5, 2.0};
    realtime           reset_length;
    realtime           offset;
    realtime           bound;
    realtime           released;
    realtime           latency;
    realtime           longest;
    logic [31:0]       map_value;
    logic [31:0]       base_value;
    logic [15:0][31:0] written_map;
    logic [3:0][31:0]  written_base;
    bit                had_image;
    bit                is_written;
    bit                is_zero;
    int                round = 0;
    int                held;
    int                taken;
    int                after;
    string             where;
    begin_case("i");
    apb_reset(5);
    foreach (periods[p]) begin
      clk_half = periods[p] / 2.0;
      reset_length = 16.0 * periods[p] > 50.0 ? 16.0 * periods[p] : 50.0;
      bound = 40.0 + 4.0 * periods[p];
      held = 0;
      taken = 0;
      after = 0;
      longest = 0;
      wait_pclk(2);
      for (int step = 0; step <= 80; step++) begin
        offset = 0.5 * step;
        round++;
        map_value = {8'h03, 3'b000, 9'(round), 2'b00, 10'(round)};
        base_value = 32'h2000_0000 | (32'(round) << 9);
        written_map = '0;
        written_base = '0;
        written_map[7] = map_value;
        written_base[1] = base_value;
        write_ok(12'h05C, map_value);
        write_ok(12'h034, base_value);
        wait_image(7, map_value, $sformatf("round %0d: image before the resets", round));

        // core reset at its minimum length, then the apb reset
        @(posedge pclk);
        #1;
        @(negedge clk);
        rst_n = 1'b0;
        #(reset_length);
        @(negedge clk);
        rst_n = 1'b1;
        #(offset);
        had_image = cfg_valid;
        presetn = 1'b0;
        #(reset_length);
        presetn = 1'b1;
        released = $realtime;
        #(bound);

        where = $sformatf("clk %.3f ns, presetn %.1f ns after rst_n", periods[p], offset);
        check(cfg_valid === 1'b1, $sformatf("%s: no image %.1f ns after presetn rose (cfg_valid %b)", where, bound,
                                            cfg_valid));
        if (cfg_valid === 1'b1) begin
          wait_pclk(4);
          is_written = image_map == written_map && image_base == written_base;
          is_zero = image_map == '0 && image_base == '0;
          check(is_written || is_zero, $sformatf("%s: the core took an image that is neither the written nor the zero copy",
                                                 where));
          check(!had_image || is_written,
                $sformatf("%s: the core held an image at the apb reset, but took MAP[7] 0x%08x", where, image_map[7]));
          check(cfg_valid === 1'b1 && cfg_map == image_map && cfg_set_base == image_base,
                $sformatf("%s: the apb reset replaced the image, MAP[7] 0x%08x became 0x%08x", where, image_map[7],
                          cfg_map[7]));
          if (had_image) begin
            held++;
          end else if (is_written) begin
            taken++;
          end else begin
            after++;
            latency = valid_rise - released;
            if (latency > longest) begin
              longest = latency;
            end
          end
        end
      end
      check(held > 0 && after > 0, $sformatf("clk %.3f ns: the sweep gave %0d images held at the apb reset and %0d after it",
                                             periods[p], held, after));
      $display("case i: clk %.3f ns, image held at the apb reset %0d times, taken during it %0d times, zero image after it %0d times, at most %.1f ns after presetn (bound %.1f)",
               periods[p], held, taken, after, longest, bound);
    end
    clk_half = 0.476;
    wait_pclk(2);
    end_case();
  endtask

  // registers that keep what is written, with the bits that a write can change
  logic [31:0] register_model [logic [11:0]];
  logic [11:0] modelled [$];

  function automatic logic [31:0] writable_bits(input logic [11:0] address);
    if (address == 12'h024) return 32'h0000_000F;
    if (address[11:4] == 8'h03) return 32'hFFFF_FE00;
    if (address[11:6] == 6'h01) return 32'h1F1F_F3FF;
    return 32'h0;
  endfunction

  // one access of a chain, started at once, judged against the model and then applied to it
  // where the model holds its address
  task automatic chained_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input string what);
    logic [31:0] rdata;
    logic        error;
    logic [31:0] mask;
    apb_transfer(write, address, data, strobe, rdata, error);
    check(error === 1'b0, $sformatf("%s: %s of %03x completed with pslverr", what, write ? "write" : "read", address));
    if (!write && register_model.exists(address)) begin
      check(rdata === register_model[address],
            $sformatf("%s: read %03x = %08x, expected %08x", what, address, rdata, register_model[address]));
    end else if (register_model.exists(address)) begin
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (address == 12'h024) begin
        mask = strobe[0] ? 32'hFFFF_FFFF : 32'h0;
      end
      mask &= writable_bits(address);
      register_model[address] = (register_model[address] & ~mask) | (data & mask);
    end
  endtask

  // j: accesses back to back, each setup phase in the cycle after the previous access
  // ended. Every kind of access is followed at once by reads of PARAMS, ID and
  // IRQ_ENABLE, then random chains of reads and writes run over ID, PARAMS, IRQ_ENABLE,
  // SET_BASE, MAP and unmapped addresses. Each access must complete after at least two
  // wait states, without an error and with its own data.
  task automatic case_j();
    logic [11:0] first_address [13] = '{12'h000, 12'h014, 12'h0FC, 12'h024, 12'h000, 12'h0FC, 12'h01C, 12'h020,
                                        12'h064, 12'h03C, 12'h010, 12'h010, 12'h004};
    bit          first_write [13] = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0};
    logic [3:0]  first_strobe [13] = '{4'h0, 4'h0, 4'h0, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hE, 4'hF, 4'h0};
    logic [31:0] first_data;
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          mark;
    int          chain_length;
    begin_case("j");
    load_delay = 0;
    modelled = '{12'h000, 12'h004, 12'h024, 12'h0FC, 12'h00C, 12'h0B0};
    for (int k = 0; k < 4; k++) begin
      modelled.push_back(12'h030 + 12'(4 * k));
    end
    for (int t = 0; t < 16; t++) begin
      modelled.push_back(12'h040 + 12'(4 * t));
    end
    foreach (modelled[i]) begin
      read_value(modelled[i], data);
      register_model[modelled[i]] = data;
    end
    check(register_model[12'h000] == 32'h4344_4641 && register_model[12'h004] == 32'd32,
          "ID or PARAMS wrong before the chains");

    // every kind of access, then three reads at once
    foreach (first_address[i]) begin
      first_data = 32'h0000_0001 + 32'(i);
      if (first_address[i] == 12'h020 || first_address[i] == 12'h01C) begin
        first_data = 32'h0;
      end
      mark = loaded_sets.size();
      wait_store_idle();
      @(posedge pclk);
      #1;
      chained_access(first_write[i], first_address[i], first_data, first_strobe[i], $sformatf("kind %0d", i));
      chained_access(1'b0, 12'h004, '0, 4'h0, $sformatf("kind %0d, first read after", i));
      chained_access(1'b0, 12'h000, '0, 4'h0, $sformatf("kind %0d, second read after", i));
      chained_access(1'b0, 12'h024, '0, 4'h0, $sformatf("kind %0d, third read after", i));
      wait_store_idle();
      check(loaded_sets.size() - mark == (first_address[i] == 12'h010 && first_strobe[i][0] ? 1 : 0),
            $sformatf("kind %0d: %0d loads", i, loaded_sets.size() - mark));
    end

    // random chains
    for (int chain = 0; chain < 60; chain++) begin
      chain_length = 2 + $urandom_range(10);
      @(posedge pclk);
      #1;
      for (int step = 0; step < chain_length; step++) begin
        address = modelled[$urandom_range(modelled.size() - 1)];
        write = $urandom_range(1);
        data = $urandom;
        strobe = write ? 4'($urandom_range(15)) : 4'h0;
        chained_access(write, address, data, strobe, $sformatf("chain %0d step %0d", chain, step));
      end
      wait_pclk($urandom_range(3));
    end
    foreach (modelled[i]) begin
      read_check(modelled[i], register_model[modelled[i]], "after the chains");
    end
    end_case();
  endtask

  // k: back-to-back LOAD pairs at clk periods of 3 to 20 ns. In the first pair of each round
  // the first command is held, so the second write is rejected. In the second the first
  // write is rejected behind a held command that the store takes as soon as that write
  // ends, so the second is taken, and in the third both are taken with the store free.
  // A request raised before the APB side has seen the previous acknowledge fall would get
  // the previous command's answer, which shows only with clk slower than pclk. The
  // wait-state table holds only up to 2 ns, so here only the floor of two wait states
  // applies, and these accesses stay out of the longest waits printed at the end.
  task automatic case_k();
    realtime     periods [5] = '{3.0, 7.0, 10.0, 13.0, 20.0};
    logic [31:0] unused;
    logic        first_error;
    logic        second_error;
    int          mark;
    int          lead;
    string       where;
    begin_case("k");
    foreach (periods[p]) begin
      clk_half = periods[p] / 2.0;
      wait_pclk(4);
      for (int round = 0; round < 12; round++) begin
        lead = round < 8 ? round : $urandom_range(7);
        where = $sformatf("clk %.1f ns, lead %0d", periods[p], lead);

        // first held, second rejected
        load_delay = HOLD_FOREVER;
        mark = loaded_sets.size();
        repeat (lead) @(posedge clk);
        @(posedge pclk);
        #1;
        apb_transfer(1'b1, 12'h010, 32'h1, 4'hF, unused, first_error);
        apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, second_error);
        check(!first_error, $sformatf("%s: LOAD with the slot free got pslverr", where));
        check(second_error, $sformatf("%s: LOAD behind a held command completed without pslverr", where));
        load_delay = 0;
        wait_store_idle();
        check(loaded_sets.size() == mark + 1 && loads_of(mark, 1) == 1,
              $sformatf("%s: held pair gave loads of sets %p", where, loaded_sets[mark:$]));

        // rejected behind a held command, then taken
        load_delay = HOLD_FOREVER;
        mark = loaded_sets.size();
        write_ok(12'h010, 32'h1);
        wait_held(1'b1, $sformatf("%s: waiting command", where));
        repeat (lead) @(posedge clk);
        @(posedge pclk);
        #1;
        apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, first_error);
        load_delay = 0;
        apb_transfer(1'b1, 12'h010, 32'h3, 4'hF, unused, second_error);
        wait_store_idle();
        check(first_error, $sformatf("%s: LOAD behind a held command completed without pslverr", where));
        check(!second_error, $sformatf("%s: LOAD after the held command left got pslverr", where));
        check(loaded_sets.size() == mark + 2 && loaded_sets[mark] == 1 && loaded_sets[mark + 1] == 3,
              $sformatf("%s: rejected then taken pair gave loads of sets %p", where, loaded_sets[mark:$]));

        // both taken
        mark = loaded_sets.size();
        repeat (lead) @(posedge clk);
        @(posedge pclk);
        #1;
        apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, first_error);
        apb_transfer(1'b1, 12'h010, 32'h0, 4'hF, unused, second_error);
        wait_store_idle();
        check(!first_error && !second_error,
              $sformatf("%s: LOAD pair with the store free got pslverr %0d and %0d", where, first_error, second_error));
        check(loaded_sets.size() == mark + 2 && loaded_sets[mark] == 2 && loaded_sets[mark + 1] == 0,
              $sformatf("%s: free pair gave loads of sets %p", where, loaded_sets[mark:$]));
      end
    end
    clk_half = 0.476;
    wait_pclk(4);
    end_case();
  endtask

  int          loads_before;

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("wrong_reference")) begin
      wrong_reference = 1'b1;
    end

    // both resets from power-up
    #60;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_pclk(4);
    outputs_checked = 1'b1;

    read_check(12'h000, 32'h4344_4641, "ID");
    read_check(12'h004, 32'd32, "PARAMS");
    wait_image(0, 32'h0, "image after power-up");

    // configuration image
    write_ok(12'h04C, 32'hFF1F_F3FF);
    write_ok(12'h038, 32'h0010_81FF);
    read_check(12'h04C, 32'h1F1F_F3FF, "MAP[3] reserved bits");
    read_check(12'h038, 32'h0010_8000, "SET_BASE[2] bits 8:0");
    wait_image(3, 32'h1F1F_F3FF, "image after write");
    if (cfg_set_base[2] !== 32'h0010_8000) begin
      fail("SET_BASE[2] not in the image");
    end
    apb_access(1'b1, 12'h050, 32'h0A0B_0C0D, 4'b0001, value, slverr);
    read_check(12'h050, 32'h0000_000D, "MAP[4] byte strobe");

    // status renewal
    @(negedge clk);
    loaded = 4'b0101;
    load_active = 1'b1;
    encode_busy = 1'b1;
    wait_pclk(20);
    read_check(12'h014, 32'h0000_0115, "STATUS");
    @(negedge clk);
    load_active = 1'b0;
    wait_pclk(20);
    read_check(12'h014, 32'h0000_0105, "STATUS renewed");

    // decision and its interrupt
    @(negedge clk);
    decision_primary = 2'd2;
    decision_refresh = 1'b1;
    decision_target = 2'd3;
    decision_frame = 16'd7;
    totals[0] = 40'hAB_1234_5678;
    totals[3] = 40'h01_0000_0001;
    sweep_cycles = 16'd1536;
    sweep_latency = 16'd9;
    decision_cycles = 8'd12;
    pulse_clk(decision_event);
    @(negedge clk);
    totals = '0;
    wait_pclk(20);
    read_check(12'h018, wrong_reference ? 32'h0007_0037 : 32'h0007_0036, "DECISION");
    read_check(12'h080, 32'h1234_5678, "TOTAL_LO[0]");
    read_check(12'h084, 32'h0000_00AB, "TOTAL_HI[0]");
    read_check(12'h098, 32'h0000_0001, "TOTAL_LO[3]");
    read_check(12'h09C, 32'h0000_0001, "TOTAL_HI[3]");
    read_check(12'h0A0, 32'd1536, "SWEEP_CYCLES");
    read_check(12'h0A4, 32'd9, "SWEEP_LATENCY");
    read_check(12'h0A8, 32'd12, "DECISION_CYCLES");
    read_check(12'h020, 32'h1, "IRQ_STATUS decision");
    if (apb_irq !== 1'b0) begin
      fail("apb_irq without enable");
    end
    write_ok(12'h024, 32'h1);
    wait_pclk(2);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq not raised");
    end
    write_ok(12'h020, 32'h1);
    wait_pclk(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq not cleared");
    end

    // error counts and events
    @(negedge clk);
    token_error_inc = 2'd2;
    replay_error = 2'b11;
    @(negedge clk);
    replay_error = 2'b00;
    @(negedge clk);
    @(negedge clk);
    token_error_inc = 2'd0;
    load_error = 1'b1;
    pulse_clk(load_done);
    load_error = 1'b0;
    wait_pclk(20);
    read_check(12'h01C, 32'h0001_0008, "ERRORS");
    read_check(12'h020, 32'hA, "IRQ_STATUS load and error");
    write_ok(12'h01C, 32'h0);
    read_check(12'h01C, 32'h0, "ERRORS cleared");

    // load command
    loads_before = loads_seen;
    load_delay = 30;
    write_ok(12'h010, 32'h2);
    repeat (40) @(posedge clk);
    if (loads_seen != loads_before + 1 || last_load_set != 2'd2) begin
      fail("LOAD not taken once");
    end
    load_delay = 0;

    // a LOAD while another command waits is rejected and dropped, and the retry after
    // load held reads 0 is taken
    read_value(12'h020, irq_before);
    load_delay = 400;
    loads_before = loads_seen;
    write_ok(12'h010, 32'h1);
    if (loads_seen != loads_before) begin
      fail("held LOAD taken early");
    end
    apb_write(12'h010, 32'h2, slverr);
    if (!slverr) begin
      fail("LOAD behind a waiting command completed without pslverr");
    end
    if (loads_seen != loads_before) begin
      fail("rejected LOAD ended after the waiting command was taken");
    end
    wait_held(1'b1, "waiting command");
    wait_held(1'b0, "waiting command taken");
    if (loads_seen != loads_before + 1 || last_load_set != 2'd1) begin
      fail("waiting LOAD not taken once after the rejected write");
    end
    read_check(12'h01C, 32'h0, "ERRORS after a rejected LOAD");
    read_check(12'h020, irq_before, "IRQ_STATUS after a rejected LOAD");
    load_delay = 0;
    write_ok(12'h010, 32'h2);
    repeat (100) @(posedge clk);
    if (loads_seen != loads_before + 2 || last_load_set != 2'd2) begin
      fail("retried LOAD not taken");
    end

    // core reset alone, STATUS and the image during it
    fork
      core_reset(12);
      begin
        wait_pclk(4);
        if (cfg_valid !== 1'b0) begin
          fail("cfg_valid kept in core reset");
        end
        read_check(12'h014, 32'h0000_0145, "STATUS in core reset keeps the last copy");
      end
    join
    wait_image(3, 32'h1F1F_F3FF, "image after a long core reset");

    // core reset alone at its minimum length, with a LOAD during it
    loads_before = loads_seen;
    fork
      core_reset(5);
      begin
        wait_pclk(1);
        apb_write(12'h010, 32'h1, slverr);
        if (!slverr) begin
          fail("LOAD during core reset without pslverr");
        end
      end
    join
    if (loads_seen != loads_before) begin
      fail("LOAD during core reset reached the core");
    end
    wait_image(3, 32'h1F1F_F3FF, "image after core reset");
    read_check(12'h04C, 32'h1F1F_F3FF, "MAP[3] kept in core reset");
    read_check(12'h014, 32'h0000_0000, "STATUS after core reset");
    loads_before = loads_seen;
    write_ok(12'h010, 32'h3);
    repeat (10) @(posedge clk);
    if (loads_seen != loads_before + 1 || last_load_set != 2'd3) begin
      fail("LOAD after core reset not taken once");
    end

    // apb reset alone: the core keeps its image until the next write
    @(negedge clk);
    loaded = 4'b0011;
    wait_pclk(20);
    apb_reset(5);
    if (cfg_valid !== 1'b1 || cfg_map[3] !== 32'h1F1F_F3FF) begin
      fail("apb reset changed the core image");
    end
    read_check(12'h04C, 32'h0, "MAP[3] after apb reset");
    read_check(12'h014, 32'h0000_0003, "STATUS renewed after apb reset");
    read_check(12'h018, 32'h0, "DECISION cleared by the earlier core reset");
    write_ok(12'h054, 32'h0203_0004);
    wait_image(5, 32'h0203_0004, "image after apb reset");
    if (cfg_map[3] !== 32'h0) begin
      fail("image not replaced as a whole");
    end

    // core reset released in each clk cycle of a load and an image transfer
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] map_value;
      map_value = 32'h0300_0000 | offset;
      loads_before = loads_seen;
      load_delay = offset % 7;
      fork
        begin
          apb_write(12'h010, {30'd0, 2'(offset)}, slverr);
          write_ok(12'h058, map_value);
        end
        begin
          wait_pclk(1);
          repeat (offset) @(posedge clk);
          core_reset(5);
        end
      join
      wait_pclk(30);
      if (loads_seen > loads_before + 1) begin
        fail($sformatf("offset %0d: LOAD repeated", offset));
      end
      if (slverr && loads_seen != loads_before && last_load_time > reset_end_time) begin
        fail($sformatf("offset %0d: LOAD refused but taken", offset));
      end
      wait_image(6, map_value, $sformatf("offset %0d image", offset));
    end
    load_delay = 0;

    // apb reset released in each pclk cycle of a load
    for (int offset = 0; offset < 12; offset++) begin
      loads_before = loads_seen;
      load_delay = 40;
      fork
        apb_write(12'h010, 32'h1, slverr);
      join_none
      wait_pclk(offset);
      disable fork;
      apb_abort();
      apb_reset(5);
      wait_pclk(40);
      if (loads_seen > loads_before + 1) begin
        fail($sformatf("apb reset offset %0d: LOAD repeated", offset));
      end
      if (cfg_valid !== 1'b1) begin
        fail($sformatf("apb reset offset %0d: image lost", offset));
      end
      load_delay = 0;
      loads_before = loads_seen;
      write_ok(12'h010, 32'h0);
      repeat (10) @(posedge clk);
      if (loads_seen != loads_before + 1) begin
        fail($sformatf("apb reset offset %0d: next LOAD not taken once", offset));
      end
    end

    case_a();
    case_b();
    case_c();
    case_d();
    case_e();
    case_g();
    case_h();
    case_i();
    case_j();
    case_k();
    $display("%0d accesses measured, %0d cut by a reset, longest wait states: read %0d, write %0d, SET_BASE or MAP %0d, LOAD %0d",
             accesses_measured, accesses_aborted, longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
