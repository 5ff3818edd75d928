`timescale 1ns / 1ps

module cdfa_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_LOAD = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_DECISION = 12'h018;
  localparam logic [11:0] REG_ERRORS = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_SET_BASE = 12'h030;
  localparam logic [11:0] REG_MAP = 12'h040;
  localparam logic [11:0] REG_TOTAL = 12'h080;
  localparam logic [11:0] REG_SWEEP_CYCLES = 12'h0A0;
  localparam logic [11:0] REG_SWEEP_LATENCY = 12'h0A4;
  localparam logic [11:0] REG_DECISION_CYCLES = 12'h0A8;
  localparam logic [31:0] ID_VALUE = 32'h4344_4641;
  localparam real STALL_LANE_FLOOR = 0.6649;
  localparam int INTAKE_BEATS = 11;
  localparam int STOP_CYCLES = 1000;
  localparam int STATUS_RESET_OFFSETS [13] = '{6, 8, 10, 12, 14, 16, 18, 38, 41, 44, 47, 50, 53};

  // clocks and resets
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ports
  logic         tok_tvalid;
  logic         tok_tready;
  logic [63:0]  tok_tdata;
  logic [7:0]   tok_tkeep;
  logic         tok_tlast;
  logic         tok_tuser;
  logic         rpl_tvalid;
  logic         rpl_tready;
  logic [63:0]  rpl_tdata;
  logic [7:0]   rpl_tkeep;
  logic         rpl_tlast;
  logic         rpl_tuser;
  logic         byt_tvalid;
  logic         byt_tready;
  logic [63:0]  byt_tdata;
  logic [7:0]   byt_tkeep;
  logic         byt_tlast;
  logic         byt_tdest;
  logic [7:0]   byt_tuser;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  cdfa dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .tok_tvalid(tok_tvalid),
    .tok_tready(tok_tready),
    .tok_tdata(tok_tdata),
    .tok_tkeep(tok_tkeep),
    .tok_tlast(tok_tlast),
    .tok_tuser(tok_tuser),
    .rpl_tvalid(rpl_tvalid),
    .rpl_tready(rpl_tready),
    .rpl_tdata(rpl_tdata),
    .rpl_tkeep(rpl_tkeep),
    .rpl_tlast(rpl_tlast),
    .byt_tvalid(byt_tvalid),
    .byt_tready(byt_tready),
    .byt_tdata(byt_tdata),
    .byt_tkeep(byt_tkeep),
    .byt_tlast(byt_tlast),
    .byt_tdest(byt_tdest),
    .byt_tuser(byt_tuser),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  cdfa_tb_stream_source u_tokens (
    .clk(clk),
    .tvalid(tok_tvalid),
    .tready(tok_tready),
    .tdata(tok_tdata),
    .tkeep(tok_tkeep),
    .tlast(tok_tlast),
    .tuser(tok_tuser)
  );

  cdfa_tb_stream_source u_replay (
    .clk(clk),
    .tvalid(rpl_tvalid),
    .tready(rpl_tready),
    .tdata(rpl_tdata),
    .tkeep(rpl_tkeep),
    .tlast(rpl_tlast),
    .tuser(rpl_tuser)
  );

  cdfa_tb_byte_monitor u_bytes (
    .clk(clk),
    .rst_n(rst_n),
    .byt_tvalid(byt_tvalid),
    .byt_tready(byt_tready),
    .byt_tdata(byt_tdata),
    .byt_tkeep(byt_tkeep),
    .byt_tlast(byt_tlast),
    .byt_tdest(byt_tdest),
    .byt_tuser(byt_tuser)
  );

  cdfa_tb_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp)
  );

  cdfa_tb_apb_manager u_apb (
    .pclk(pclk),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  cdfa_tb_reset_checker u_reset_checker (
    .clk(clk),
    .rst_n(rst_n),
    .tok_tready(tok_tready),
    .rpl_tready(rpl_tready),
    .byt_tvalid(byt_tvalid),
    .axi_arvalid(axi_arvalid),
    .axi_awvalid(axi_awvalid),
    .axi_wvalid(axi_wvalid)
  );

  // case data
  logic [47:0]  apb_writes [0:1023];
  logic [7:0]   load_list [0:63];
  logic [167:0] frame_list [0:1023];
  logic [255:0] memory_expected [0:3071];
  logic [63:0]  headers [0:1023];
  int header_beat [0:1023];
  int apb_count;
  int load_count;
  int frame_count;
  string case_dir;

  string test_name;
  string case_name;
  int seed = 1;
  int errors = 0;
  int score_slices = 0;
  longint clk_cycle = 0;

  // frame checker state
  bit checker_abort = 1'b0;
  bit checker_running = 1'b0;
  int frames_checked = 0;
  bit decision_by_number = 1'b0;

  // held-load tests
  bit sweep_load_test = 1'b0;
  int sweep_load_frame = 1;
  bit target_load_test = 1'b0;
  bit sweep_load_done = 1'b0;
  bit target_load_done = 1'b0;
  bit target_load_running = 1'b0;
  bit release_on_irq = 1'b0;
  int release_on_irq_frames = 0;
  longint irq_rise_cycles [$];
  logic irq_previous = 1'b0;

  // intake capacity behind a waiting header: the replay of each listed frame is held
  // until the header three frames on has stopped the token stream
  int intake_hold_frames [$];
  int intake_low_cycles = 0;
  int intake_stop_frames [$];

  // LOAD writes back to back, in the run's own order or else the case's
  bit queued_loads = 1'b0;
  int queued_sets [$];
  int reloaded_set = -1;
  int encode_follow_set = -1;
  int load_rejections = 0;

  // one set moved to a base that is not 512-byte aligned, written after the case's writes
  int relocated_set = -1;
  logic [31:0] relocated_base = 32'h1000_0FE0;

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    irq_previous <= apb_irq;
    if (apb_irq && !irq_previous) begin
      irq_rise_cycles.push_back(clk_cycle);
      if (release_on_irq) begin
        release_on_irq = 1'b0;
        if (u_replay.release_frames < release_on_irq_frames)
          u_replay.release_frames = release_on_irq_frames;
      end
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("%t BENCH ERROR: %s", $realtime, text);
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    u_apb.write(address, data);
  endtask

  // case files

  task automatic load_case(input string name);
    logic [79:0] beat;
    int frame;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/", name};
    for (int i = 0; i < 1024; i++) begin
      apb_writes[i] = '0;
      frame_list[i] = '0;
      headers[i] = '0;
      header_beat[i] = -1;
    end
    for (int i = 0; i < 64; i++)
      load_list[i] = '0;
    for (int i = 0; i < 3072; i++)
      memory_expected[i] = '0;
    $readmemh({case_dir, "/apb.hex"}, apb_writes);
    $readmemh({case_dir, "/loads.hex"}, load_list);
    $readmemh({case_dir, "/expect_frames.hex"}, frame_list);
    $readmemh({case_dir, "/expect_memory.hex"}, memory_expected);
    u_memory.load({case_dir, "/memory.hex"});
    u_tokens.load({case_dir, "/tokens.hex"});
    u_replay.load({case_dir, "/replay.hex"});
    u_bytes.load({case_dir, "/expect_bytes.hex"});
    apb_count = 0;
    while (apb_count < 1024 && !apb_writes[apb_count][47])
      apb_count++;
    load_count = 0;
    while (load_count < 64 && !load_list[load_count][7])
      load_count++;
    frame_count = 0;
    while (frame_count < 1024 && !frame_list[frame_count][167])
      frame_count++;
    frame = 0;
    for (int i = 0; i < u_tokens.length; i++) begin
      beat = u_tokens.beats[i];
      if (beat[73] && frame < 1024) begin
        headers[frame] = beat[63:0];
        header_beat[frame] = i;
        frame++;
      end
    end
    if (apb_count == 0 || frame_count == 0 || u_tokens.length == 0)
      fail($sformatf("case %s is missing or empty (%0d writes, %0d frames, %0d beats)", name, apb_count,
                     frame_count, u_tokens.length));
    if (frame != frame_count || u_replay.frames != frame_count)
      fail($sformatf("case %s: %0d headers, %0d replay frames, %0d expected frames", name, frame,
                     u_replay.frames, frame_count));
    $display("%t case %s: %0d writes, %0d loads, %0d frames, %0d token beats, %0d replay beats, %0d bytes",
             $realtime, name, apb_count, load_count, frame_count, u_tokens.length, u_replay.length,
             u_bytes.length);
  endtask

  // resets

  task automatic reset_both(input int pclk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    pclocks(pclk_cycles);
    @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // holds rst_n low for at least the given pclk cycles and 16 clk cycles
  task automatic core_reset(input int pclk_cycles, input bit load_during_reset);
    logic [31:0] data;
    logic slverr;
    @(negedge clk);
    rst_n = 1'b0;
    u_tokens.enable = 1'b0;
    u_replay.enable = 1'b0;
    checker_abort = 1'b1;
    fork
      begin
        pclocks(pclk_cycles);
        clocks(16);
      end
      begin
        if (load_during_reset) begin
          pclocks(2);
          u_apb.access(1'b1, REG_LOAD, 32'h0, data, slverr);
          if (!slverr)
            fail("LOAD written during the core reset completed without pslverr");
        end
      end
    join
    u_tokens.rewind();
    u_replay.rewind();
    u_bytes.rewind();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int pclk_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    pclocks(pclk_cycles);
    clocks(16);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // configuration and loads

  task automatic configure();
    logic [31:0] data;
    for (int i = 0; i < apb_count; i++)
      write_register(apb_writes[i][43:32], apb_writes[i][31:0]);
    if (relocated_set >= 0) begin
      write_register(REG_SET_BASE + 12'(4 * relocated_set), relocated_base);
      read_register(REG_SET_BASE + 12'(4 * relocated_set), data);
      if (data != set_base_value(relocated_set))
        fail($sformatf("SET_BASE[%0d] written 0x%08h reads 0x%08h, expected 0x%08h", relocated_set, relocated_base,
                       data, set_base_value(relocated_set)));
      else
        $display("%t SET_BASE[%0d] written 0x%08h reads 0x%08h", $realtime, relocated_set, relocated_base, data);
      u_memory.set_address[relocated_set] = set_base_value(relocated_set);
    end
    write_register(REG_IRQ_ENABLE, 32'h1);
  endtask

  task automatic wait_status_clear(input int index, output bit cleared);
    logic [31:0] status;
    cleared = 1'b0;
    for (int poll = 0; poll < 10000 && !cleared; poll++) begin
      read_register(REG_STATUS, status);
      cleared = !status[index];
    end
  endtask

  // A LOAD that ends with pslverr was dropped. The write is repeated after the core reset
  // when STATUS shows one, and otherwise once load held reads 0.
  task automatic issue_load(input int set, output bit accepted, output int rejected);
    logic [31:0] data;
    logic [31:0] status;
    logic slverr;
    bit cleared;
    accepted = 1'b0;
    rejected = 0;
    cleared = 1'b1;
    while (!accepted && cleared && rejected < 40) begin
      u_apb.access(1'b1, REG_LOAD, 32'(set), data, slverr);
      if (!slverr) begin
        accepted = 1'b1;
      end else begin
        rejected++;
        load_rejections++;
        read_register(REG_STATUS, status);
        wait_status_clear(status[6] ? 6 : 5, cleared);
        if (!cleared)
          fail($sformatf("LOAD of set %0d rejected and STATUS bit %0d never read 0", set, status[6] ? 6 : 5));
      end
    end
    if (!accepted)
      fail($sformatf("LOAD of set %0d not taken after %0d rejected writes", set, rejected));
  endtask

  task automatic wait_load(input int set, input bit expect_error);
    logic [31:0] status;
    logic [31:0] error_bits;
    bit finished;
    finished = 1'b0;
    for (int poll = 0; poll < 4000 && !finished; poll++) begin
      read_register(REG_STATUS, status);
      if (!status[4] && !status[5]) begin
        if (expect_error) begin
          read_register(REG_ERRORS, error_bits);
          finished = error_bits[16];
        end else begin
          finished = status[set];
        end
      end
    end
    if (!finished)
      fail($sformatf("load of set %0d did not finish (STATUS 0x%08h)", set, status));
  endtask

  task automatic run_loads();
    bit accepted;
    int rejected;
    for (int i = 0; i < load_count; i++) begin
      issue_load(int'(load_list[i][1:0]), accepted, rejected);
      if (accepted)
        wait_load(int'(load_list[i][1:0]), 1'b0);
    end
  endtask

  // SET_BASE keeps bits 31:9
  function automatic logic [31:0] set_base_value(input int set);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < apb_count; i++)
      if (apb_writes[i][43:32] == REG_SET_BASE + 12'(4 * set))
        value = apb_writes[i][31:0];
    if (set == relocated_set)
      value = relocated_base;
    return {value[31:9], 9'd0};
  endfunction

  // Commands are taken in order, so the bursts since the mark must be 48 for each load in
  // the order written, each load reading its set's rows 0 to 767 from its base.
  task automatic check_load_bursts(input int order [$], input string label);
    int wrong;
    logic [31:0] expected;
    wrong = 0;
    if (u_memory.ar_since_mark != 48 * order.size()) begin
      fail($sformatf("%0d LOADs %s read %0d bursts, expected %0d", order.size(), label, u_memory.ar_since_mark,
                     48 * order.size()));
      return;
    end
    foreach (order[i])
      for (int burst = 0; burst < 48; burst++) begin
        expected = set_base_value(order[i]) + 32'(512 * burst);
        if (u_memory.ar_addresses[48 * i + burst] != expected) begin
          if (wrong == 0)
            fail($sformatf("burst %0d of LOAD %0d (set %0d) %s read 0x%08h, expected 0x%08h", burst, i, order[i],
                           label, u_memory.ar_addresses[48 * i + burst], expected));
          wrong++;
        end
      end
    if (wrong == 0)
      $display("%t %0d LOADs %s (sets%s) read %0d bursts in order", $realtime, order.size(), label,
               set_names(order), u_memory.ar_since_mark);
  endtask

  function automatic string set_names(input int order [$]);
    string text;
    text = "";
    foreach (order[i])
      text = {text, $sformatf(" %0d", order[i])};
    return text;
  endfunction

  // every LOAD written at once, a rejected one written again once load held reads 0
  task automatic run_queued_loads();
    bit accepted;
    int rejected;
    int rejected_total;
    bit finished;
    bit seen_loaded;
    bit seen_cleared;
    logic [31:0] status;
    logic [3:0] sets;
    int order [$];
    if (queued_sets.size() > 0)
      order = queued_sets;
    else
      for (int i = 0; i < load_count; i++)
        order.push_back(int'(load_list[i][1:0]));
    sets = '0;
    rejected_total = 0;
    u_memory.mark();
    foreach (order[i]) begin
      issue_load(order[i], accepted, rejected);
      rejected_total += rejected;
      sets[order[i]] = 1'b1;
    end
    $display("%t %0d LOADs written back to back, %0d writes rejected and repeated", $realtime, order.size(),
             rejected_total);

    // STATUS can show no load for a moment between two queued loads, so the queue counts
    // as finished only once every burst has been asked for. A load of a set that is
    // already loaded clears its bit when it starts.
    finished = 1'b0;
    seen_loaded = 1'b0;
    seen_cleared = 1'b0;
    for (int poll = 0; poll < 2000 && !finished; poll++) begin
      read_register(REG_STATUS, status);
      if (reloaded_set >= 0) begin
        seen_loaded |= status[reloaded_set];
        seen_cleared |= seen_loaded && !status[reloaded_set] && (status[4] || status[5]);
      end
      finished = u_memory.ar_since_mark >= 48 * order.size() && !status[4] && !status[5]
        && (status[3:0] & sets) == sets;
    end
    while (!u_memory.idle())
      @(posedge clk);
    if (u_memory.ar_since_mark != 48 * order.size())
      fail($sformatf("%0d LOADs written back to back read %0d bursts, expected %0d (STATUS 0x%08h)", order.size(),
                     u_memory.ar_since_mark, 48 * order.size(), status));
    else if (!finished)
      fail($sformatf({"%0d LOADs written back to back read their %0d bursts, but in 2000 reads STATUS never ",
                      "showed bits 5:4 clear with loaded bits 0x%1h set (last STATUS 0x%08h)"},
                     order.size(), u_memory.ar_since_mark, sets, status));
    else
      check_load_bursts(order, "written back to back");
    if (reloaded_set >= 0 && !seen_cleared)
      fail($sformatf("STATUS never showed set %0d not loaded while its second load ran", reloaded_set));
    else if (reloaded_set >= 0)
      $display("%t STATUS showed set %0d loaded, then not loaded while its second load ran", $realtime,
               reloaded_set);
  endtask

  // loads set 3 with every beat answered SLVERR; it must stay not loaded
  task automatic error_load();
    logic [31:0] data;
    bit accepted;
    int rejected;
    u_memory.read_error_sets = 4'b1000;
    issue_load(3, accepted, rejected);
    if (accepted)
      wait_load(3, 1'b1);
    u_memory.read_error_sets = 4'b0000;
    read_register(REG_STATUS, data);
    if (data[3])
      fail($sformatf("set 3 marked loaded after a load answered with SLVERR (STATUS 0x%08h)", data));
    read_register(REG_ERRORS, data);
    if (!data[16])
      fail($sformatf("ERRORS 0x%08h does not show the AXI read error", data));
    read_register(REG_IRQ_STATUS, data);
    if (!data[3])
      fail($sformatf("IRQ_STATUS 0x%08h does not show the error", data));
    write_register(REG_ERRORS, 32'hFFFF_FFFF);
    write_register(REG_IRQ_STATUS, 32'hF);
    read_register(REG_ERRORS, data);
    if (data != 0)
      fail($sformatf("ERRORS 0x%08h after its clearing write", data));
    $display("%t SLVERR load of set 3 checked", $realtime);
  endtask

  // frames

  task automatic wait_decision(input int frame, output bit seen);
    logic [31:0] data;
    seen = 1'b0;
    while (!seen && !checker_abort) begin
      read_register(REG_IRQ_STATUS, data);
      if (data[0]) begin
        write_register(REG_IRQ_STATUS, 32'h1);
        seen = 1'b1;
      end else if (decision_by_number && frame > 0) begin
        read_register(REG_DECISION, data);
        seen = int'(data[31:16]) == frame;
      end
    end
  endtask

  // a reset of the run can overtake a check in progress, which is then not judged
  task automatic report_frame(input string text);
    if (!checker_abort)
      fail(text);
  endtask

  task automatic check_frame(input int frame);
    logic [167:0] expect_entry;
    logic [31:0] decision;
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] totals [4];
    bit match;
    expect_entry = frame_list[frame];

    // the copy in the APB domain follows a few pclk cycles behind
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(REG_DECISION, decision);
      if (int'(decision[31:16]) == frame)
        break;
    end
    if (int'(decision[31:16]) != frame)
      report_frame($sformatf("frame %0d: DECISION 0x%08h names frame %0d", frame, decision, decision[31:16]));
    if (decision[1:0] != expect_entry[161:160] || decision[2] != expect_entry[162]
        || decision[5:4] != expect_entry[164:163] || decision[6] != expect_entry[165]
        || decision[7] != expect_entry[166])
      report_frame($sformatf("frame %0d: primary %0d refresh %0d target %0d token error %0d header error %0d, expected %0d %0d %0d %0d %0d",
                     frame, decision[1:0], decision[2], decision[5:4], decision[6], decision[7],
                     expect_entry[161:160], expect_entry[162], expect_entry[164:163], expect_entry[165],
                     expect_entry[166]));

    match = 1'b0;
    for (int attempt = 0; attempt < 4 && !match; attempt++) begin
      match = 1'b1;
      for (int k = 0; k < 4; k++) begin
        read_register(REG_TOTAL + 12'(8 * k), low);
        read_register(REG_TOTAL + 12'(8 * k + 4), high);
        totals[k] = {high[7:0], low};
        if (totals[k] != expect_entry[40*k +: 40] && expect_entry[40*k +: 40] != 40'hFF_FFFF_FFFF)
          match = 1'b0;
      end
      if (!match)
        pclocks(4);
    end
    if (!match)
      for (int k = 0; k < 4; k++)
        if (totals[k] != expect_entry[40*k +: 40] && expect_entry[40*k +: 40] != 40'hFF_FFFF_FFFF)
          report_frame($sformatf("frame %0d: total of C%0d is %0d, expected %0d", frame, k, totals[k],
                         expect_entry[40*k +: 40]));
    $display("%t frame %0d: primary C%0d refresh %0d target C%0d totals %0d %0d %0d %0d", $realtime,
             frame, decision[1:0], decision[2], decision[5:4], totals[0], totals[1], totals[2], totals[3]);
    if (test_name == "errors") begin
      read_register(REG_ERRORS, low);
      $display("%t frame %0d: ERRORS 0x%08h", $realtime, frame, low);
    end
  endtask

  // a LOAD of C0 while frame's sweep runs; C0's memory never changes, so only its timing shows
  task automatic load_during_sweep(input int frame);
    logic [31:0] status;
    longint write_cycle;
    bit accepted;
    int rejected;
    bit held_seen;
    while (u_replay.frames_done < frame && !checker_abort)
      clocks(16);
    do
      read_register(REG_STATUS, status);
    while (status[8] && !checker_abort);
    u_memory.mark();
    write_cycle = clk_cycle;
    release_on_irq_frames = frame + 1;
    release_on_irq = 1'b1;
    issue_load(0, accepted, rejected);
    held_seen = 1'b0;
    for (int poll = 0; poll < 6; poll++) begin
      read_register(REG_STATUS, status);
      held_seen |= status[5];
    end
    while (!(u_memory.ar_since_mark > 0 || checker_abort))
      @(posedge clk);
    begin
      longint rise;
      rise = -1;
      foreach (irq_rise_cycles[i])
        if (rise < 0 && irq_rise_cycles[i] > write_cycle)
          rise = irq_rise_cycles[i];
      if (rise < 0 || u_memory.first_ar_since_mark + 120 < rise)
        fail($sformatf("load requested in cycle %0d during the sweep of frame %0d read at cycle %0d, decision interrupt at %0d",
                       write_cycle, frame, u_memory.first_ar_since_mark, rise));
      else
        $display("%t load during the sweep of frame %0d: requested at %0d, first read at %0d, decision interrupt at %0d, held bit %0s",
                 $realtime, frame, write_cycle, u_memory.first_ar_since_mark, rise, held_seen ? "seen" : "not seen");
    end
    if (!held_seen)
      fail("STATUS never showed the load as held during the sweep");
    wait_load(0, 1'b0);
    sweep_load_done = 1'b1;
  endtask

  // A LOAD of the refresh target while its frame encodes must wait until the save ends. A
  // second LOAD written while it is held is rejected, and its retry can be taken only
  // once the held load has started, so after the save.
  task automatic load_during_encode(input int frame);
    int target;
    int saves_before;
    int responses_before;
    int responses;
    int replay_before;
    bit accepted;
    bit held;
    int rejected;
    logic [31:0] status;
    int order [$];
    target_load_running = 1'b1;
    target = int'(frame_list[frame][164:163]);
    saves_before = u_memory.aw_count;
    responses_before = u_memory.b_count;
    u_memory.mark();
    issue_load(target, accepted, rejected);
    order.push_back(target);
    if (encode_follow_set >= 0) begin
      held = 1'b0;
      for (int poll = 0; poll < 100 && !held; poll++) begin
        read_register(REG_STATUS, status);
        held = status[5];
      end
      if (!held)
        fail($sformatf("STATUS 0x%08h never showed the load of target C%0d held", status, target));
      replay_before = u_replay.position;
      issue_load(encode_follow_set, accepted, rejected);
      order.push_back(encode_follow_set);
      responses = u_memory.b_count - responses_before;
      if (rejected == 0)
        fail($sformatf("LOAD of C%0d written while the load of target C%0d was held was taken at once",
                       encode_follow_set, target));
      if (u_replay.position == replay_before)
        fail($sformatf("no replay beat was taken while the LOAD of C%0d waited for its retry", encode_follow_set));
      if (responses < 48)
        fail($sformatf("LOAD of C%0d behind the held load of target C%0d taken with %0d of the 48 save responses in",
                       encode_follow_set, target, responses));
      else
        $display("%t LOAD of C%0d behind the held load of target C%0d taken after %0d rejected writes and the save's %0d responses, %0d replay beats meanwhile",
                 $realtime, encode_follow_set, target, rejected, responses, u_replay.position - replay_before);
    end
    while (!(u_memory.ar_since_mark > 0 || checker_abort))
      @(posedge clk);
    if (u_memory.aw_count < saves_before + 48 || u_memory.first_ar_since_mark < u_memory.last_b_cycle)
      fail($sformatf("load of target C%0d during the encode of frame %0d read at cycle %0d, save bursts %0d, last response at %0d",
                     target, frame, u_memory.first_ar_since_mark, u_memory.aw_count - saves_before,
                     u_memory.last_b_cycle));
    else
      $display("%t load of target C%0d during the encode of frame %0d started at cycle %0d after the save",
               $realtime, target, frame, u_memory.first_ar_since_mark);
    for (int cycle = 0; cycle < 100000 && u_memory.ar_since_mark < 48 * order.size() && !checker_abort; cycle++)
      @(posedge clk);
    foreach (order[i])
      wait_load(order[i], 1'b0);
    if (encode_follow_set >= 0)
      check_load_bursts(order, "written during the encode");
    target_load_done = 1'b1;
    target_load_running = 1'b0;
  endtask

  // With the replay of frame F - 3 held back, the sweep of frame F - 2 cannot start, so
  // its set stays full and the header of frame F waits for it with the path full behind it.
  task automatic check_intake_capacity(input int frame);
    int header_position;
    int headers_seen;
    int low_cycles;
    int taken;
    longint start_cycle;
    header_position = -1;
    headers_seen = 0;
    for (int i = 0; i < u_tokens.length && header_position < 0; i++)
      if (u_tokens.beats[i][73]) begin
        if (headers_seen == frame)
          header_position = i;
        headers_seen++;
      end
    if (header_position < 0 || header_position + INTAKE_BEATS > u_tokens.length) begin
      fail($sformatf("case has no header of frame %0d with %0d beats from it", frame, INTAKE_BEATS));
      return;
    end

    // The slowest traffic class fills ten beats in well under 100 cycles, so a low
    // tok_tready for 1,000 cycles is judged as the stop.
    start_cycle = clk_cycle;
    low_cycles = 0;
    while (low_cycles < STOP_CYCLES && clk_cycle < start_cycle + 50000 && !checker_abort) begin
      @(posedge clk);
      if (u_tokens.position > header_position && !tok_tready)
        low_cycles++;
      else
        low_cycles = 0;
    end
    taken = u_tokens.position - header_position;
    if (low_cycles < STOP_CYCLES)
      report_frame($sformatf("token stream not stopped at the header of frame %0d, %0d beats taken from it",
                             frame, taken));
    else if (taken != INTAKE_BEATS)
      report_frame($sformatf("tok_tready low with %0d beats taken from the waiting header of frame %0d, expected %0d",
                             taken, frame, INTAKE_BEATS));
    else
      $display("%t header of frame %0d waiting with %0d beats taken from it", $realtime, frame, taken);
  endtask

  // A beat refused for 1,000 cycles means that a header waits, whatever the run, and
  // that header must be the beat taken eleven beats back. The header of frame F waits
  // only for the clear of its set by the sweep of frame F - 2, which ends before that
  // sweep's decision, so once the bench has read that decision the header has been let
  // through and cannot be the one that waits.
  task automatic judge_intake_stop();
    int position;
    int frame;
    string nearby;
    position = u_tokens.position;
    frame = -1;
    for (int f = 0; f < frame_count; f++)
      if (header_beat[f] == position - INTAKE_BEATS)
        frame = f;
    if (frame >= 0 && frames_checked >= frame - 1)
      fail($sformatf("token stream stopped with %0d beats taken from the header of frame %0d, which the decision of frame %0d had let through",
                     INTAKE_BEATS, frame, frame - 2));
    else if (frame >= 0) begin
      intake_stop_frames.push_back(frame);
      $display("%t token stream stopped with %0d beats taken from the waiting header of frame %0d", $realtime,
               INTAKE_BEATS, frame);
    end else begin
      nearby = "";
      for (int f = 0; f < frame_count; f++)
        if (header_beat[f] >= 0 && header_beat[f] < position && header_beat[f] + 2 * INTAKE_BEATS > position)
          nearby = {nearby, $sformatf(" %0d (frame %0d)", position - header_beat[f], f)};
      fail($sformatf("token stream stopped at beat %0d with no header %0d beats back, headers taken%s beats back",
                     position, INTAKE_BEATS, nearby == "" ? " none" : nearby));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || !tok_tvalid || tok_tready)
      intake_low_cycles = 0;
    else if (intake_low_cycles < STOP_CYCLES) begin
      intake_low_cycles++;
      if (intake_low_cycles == STOP_CYCLES)
        judge_intake_stop();
    end
  end

  task automatic frame_checker();
    bit seen;
    checker_running = 1'b1;
    for (int frame = 0; frame < frame_count && !checker_abort; frame++) begin
      if (sweep_load_test && frame == sweep_load_frame)
        fork
          load_during_sweep(sweep_load_frame);
        join_none
      wait_decision(frame, seen);
      if (!seen)
        break;
      check_frame(frame);
      frames_checked = frame + 1;
      foreach (intake_hold_frames[i])
        if (intake_hold_frames[i] == frame)
          check_intake_capacity(frame + 3);
      if (u_replay.release_frames < frame + 1)
        u_replay.release_frames = frame + 1;
      if (target_load_test && !target_load_done && frame_list[frame][162] && frame_list[frame][164:163] != 0) begin
        target_load_done = 1'b1;
        fork
          automatic int load_frame = frame;
          load_during_encode(load_frame);
        join_none
      end
    end
    checker_running = 1'b0;
  endtask

  task automatic start_traffic();
    write_register(REG_IRQ_STATUS, 32'hF);
    checker_abort = 1'b0;
    frames_checked = 0;
    u_replay.release_frames = 0;
    u_tokens.enable = 1'b1;
    u_replay.enable = 1'b1;
    fork
      frame_checker();
    join_none
  endtask

  task automatic stop_traffic();
    checker_abort = 1'b1;
    u_tokens.enable = 1'b0;
    u_replay.enable = 1'b0;
    while (checker_running)
      @(posedge clk);
  endtask

  // end of a case: every byte out, the encode and any save finished
  task automatic finish_case();
    logic [31:0] status;
    int mismatches;
    while (!(u_bytes.done() && u_tokens.done() && u_replay.done()))
      @(posedge clk);
    while (checker_running || target_load_running)
      @(posedge clk);
    if (frames_checked != frame_count)
      fail($sformatf("%0d of %0d frame decisions checked", frames_checked, frame_count));
    do begin
      read_register(REG_STATUS, status);
    end while (status[8] || status[4] || status[5]);
    clocks(200);
    while (!u_memory.idle())
      @(posedge clk);
    mismatches = 0;
    for (int row = 0; row < 3072; row++)
      if (u_memory.memory[row] !== memory_expected[row]) begin
        mismatches++;
        if (mismatches <= 8)
          for (int slot = 0; slot < 16; slot++)
            if (u_memory.memory[row][16*slot +: 16] !== memory_expected[row][16*slot +: 16]) begin
              fail($sformatf("context memory set %0d row %0d slot %0d is 0x%04h, expected 0x%04h", row / 768,
                             row % 768, slot, u_memory.memory[row][16*slot +: 16],
                             memory_expected[row][16*slot +: 16]));
              break;
            end
      end
    if (mismatches > 0)
      fail($sformatf("%0d rows of the context memory differ", mismatches));
    $display("%t case %s done: %0d frames, %0d and %0d bytes, %0d byte beats, %0d save bursts", $realtime,
             case_name, frames_checked, u_bytes.position[0], u_bytes.position[1], u_bytes.beats,
             u_memory.aw_count);
    if (u_bytes.order_windows > 0)
      $display("%t byte stalls of %0d cycles: %0d, with both lanes in the beats after them: %0d", $realtime,
               u_bytes.order_stall_cycles, u_bytes.order_windows, u_bytes.order_judged);
  endtask

  task automatic run_case(input bit with_error_load);
    configure();
    if (with_error_load)
      error_load();
    if (queued_loads)
      run_queued_loads();
    else
      run_loads();
    start_traffic();
    finish_case();
  endtask

  task automatic check_identity();
    logic [31:0] data;
    read_register(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads 0x%08h", data));
    read_register(REG_PARAMS, data);
    score_slices = int'(data[7:0]);
    if (score_slices != 8 && score_slices != 16 && score_slices != 32)
      fail($sformatf("PARAMS reads 0x%08h", data));
  endtask

  // throughput figures

  task automatic report_workload_figures();
    logic [31:0] sweep_cycles;
    logic [31:0] sweep_latency;
    logic [31:0] decision_cycles;
    real token_rate;
    real lane_rate;
    read_register(REG_SWEEP_CYCLES, sweep_cycles);
    read_register(REG_SWEEP_LATENCY, sweep_latency);
    read_register(REG_DECISION_CYCLES, decision_cycles);
    token_rate = u_tokens.full_offered > 0 ? 2.0 * real'(u_tokens.full_taken) / real'(u_tokens.full_offered) : 0.0;
    lane_rate = (u_replay.lane_offered[0] + u_replay.lane_offered[1]) > 0
      ? real'(u_replay.lane_taken[0] + u_replay.lane_taken[1]) / real'(u_replay.lane_offered[0] + u_replay.lane_offered[1])
      : 0.0;
    $display("FIGURE score_slices %0d", score_slices);
    $display("FIGURE sweep_cycles %0d", sweep_cycles[15:0]);
    $display("FIGURE sweep_latency %0d", sweep_latency[15:0]);
    $display("FIGURE decision_cycles %0d", decision_cycles[7:0]);
    $display("FIGURE token_rate %0.4f", token_rate);
    $display("FIGURE lane_rate %0.4f", lane_rate);
    $display("token stream: %0d of %0d full beats taken; replay: lane 0 %0d of %0d, lane 1 %0d of %0d",
             u_tokens.full_taken, u_tokens.full_offered, u_replay.lane_taken[0], u_replay.lane_offered[0],
             u_replay.lane_taken[1], u_replay.lane_offered[1]);
    if (score_slices > 0 && int'(sweep_cycles[15:0]) != 49152 / score_slices)
      fail($sformatf("sweep took %0d cycles, expected %0d", sweep_cycles[15:0], 49152 / score_slices));
    if (u_tokens.full_taken != u_tokens.full_offered)
      fail($sformatf("token rate %0.4f, expected 2 from beat 256 of each frame", token_rate));
    if (lane_rate < 1.0)
      fail($sformatf("lane rate %0.4f, below the floor of 1.0", lane_rate));
    if (int'(sweep_latency[15:0]) != 3)
      fail($sformatf("first product %0d cycles after the first read, expected 3", sweep_latency[15:0]));
    if (decision_cycles[7:0] != 8)
      fail($sformatf("decision %0d cycles after the last product, expected 8", decision_cycles[7:0]));
  endtask

  task automatic report_stall_figures();
    real token_rate;
    real lane_rate;
    token_rate = u_tokens.full_offered > 0 ? 2.0 * real'(u_tokens.full_taken) / real'(u_tokens.full_offered) : 0.0;
    lane_rate = (u_replay.lane_offered[0] + u_replay.lane_offered[1]) > 0
      ? real'(u_replay.lane_taken[0] + u_replay.lane_taken[1]) / real'(u_replay.lane_offered[0] + u_replay.lane_offered[1])
      : 0.0;
    $display("FIGURE stall_token_rate %0.4f", token_rate);
    $display("FIGURE stall_lane_rate %0.4f", lane_rate);
    $display("replay: lane 0 %0d of %0d, lane 1 %0d of %0d", u_replay.lane_taken[0], u_replay.lane_offered[0],
             u_replay.lane_taken[1], u_replay.lane_offered[1]);

    // A floor measured on the design, three cycles below its count. A row-cache victim or
    // an issue slot lost in the one-lane frames costs more than that.
    if (lane_rate < STALL_LANE_FLOOR)
      fail($sformatf("lane rate %0.4f on the stall case, below the floor of %0.4f", lane_rate, STALL_LANE_FLOOR));
  endtask

  // error counting, from the case's own context map

  function automatic logic [31:0] map_value(input int type_index);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < apb_count; i++)
      if (apb_writes[i][43:32] == REG_MAP + 12'(4 * type_index))
        value = apb_writes[i][31:0];
    return value;
  endfunction

  function automatic bit token_in_error(input logic [31:0] token);
    logic [31:0] entry;
    int base;
    int count;
    int nsyms;
    int index;
    entry = map_value(int'(token[15:12]));
    base = int'(entry[9:0]);
    count = int'(entry[20:12]);
    nsyms = int'(entry[28:24]);
    index = int'(token[11:4]);
    return index >= count || base + index > 767 || int'(token[3:0]) >= nsyms || nsyms < 2 || nsyms > 16;
  endfunction

  task automatic check_error_counts();
    logic [31:0] data;
    int token_errors;
    int replay_errors;
    bit any_header_error;
    token_errors = 0;
    replay_errors = 0;
    any_header_error = 1'b0;
    for (int i = 0; i < u_tokens.length; i++)
      if (!u_tokens.beats[i][73]) begin
        for (int half = 0; half < 2; half++)
          if (u_tokens.beats[i][64 + 4 * half] && token_in_error(u_tokens.beats[i][32*half +: 32]))
            token_errors++;
      end
    for (int i = 0; i < u_replay.length; i++)
      for (int half = 0; half < 2; half++)
        if (u_replay.beats[i][64 + 4 * half] && token_in_error(u_replay.beats[i][32*half +: 32]))
          replay_errors++;
    for (int frame = 0; frame < frame_count; frame++)
      any_header_error |= frame_list[frame][166];
    read_register(REG_ERRORS, data);
    if (int'(data[15:0]) != (token_errors > 65535 ? 65535 : token_errors)
        && int'(data[15:0]) != (token_errors + replay_errors > 65535 ? 65535 : token_errors + replay_errors))
      fail($sformatf("ERRORS counts %0d tokens in error; the token stream has %0d and the replay stream %0d",
                     data[15:0], token_errors, replay_errors));
    if (data[18] != any_header_error)
      fail($sformatf("ERRORS header error bit %0d, expected %0d", data[18], any_header_error));
    if (data[17:16] != 2'b00)
      fail($sformatf("ERRORS 0x%08h shows an AXI error", data));
    $display("%t ERRORS 0x%08h: %0d token-stream and %0d replay-stream tokens in error", $realtime, data,
             token_errors, replay_errors);
  endtask

  // runs

  task automatic run_workload();
    case_name = "workload";
    load_case(case_name);
    configure();
    run_loads();
    u_tokens.clear_counters();
    u_replay.clear_counters();
    u_tokens.window_start = 256;
    start_traffic();
    finish_case();
    report_workload_figures();
  endtask

  task automatic run_stall();
    case_name = "stall";
    load_case(case_name);
    configure();
    run_loads();
    u_tokens.clear_counters();
    u_replay.clear_counters();
    start_traffic();
    finish_case();
    report_stall_figures();
  endtask

  task automatic run_backpressure();
    load_case(case_name);
    u_memory.latency_min = 20;
    u_memory.latency_max = 200;
    u_memory.ready_percent = 35;
    u_memory.rvalid_percent = 50;
    u_memory.bvalid_percent = 20;
    u_memory.stall_period = 3001;
    u_memory.stall_length = 700;
    u_bytes.ready_percent = 40;
    u_bytes.stall_period = 4003;
    u_bytes.stall_length = 1500;
    u_tokens.valid_percent = 70;
    u_tokens.stall_period = 2011;
    u_tokens.stall_length = 400;
    u_replay.valid_percent = 80;
    u_replay.stall_period = 1709;
    u_replay.stall_length = 500;
    run_case(1'b0);
    if (u_bytes.order_judged == 0)
      fail("no byte stall ended with both lanes in the beats after it, so the lane order went unchecked");
  endtask

  task automatic run_core_reset();
    bit accepted;
    int rejected;
    logic [31:0] data;
    case_name = "reset";
    load_case(case_name);

    // mid-traffic: part of the first frame's bytes are out
    configure();
    run_loads();
    start_traffic();
    while (!(u_bytes.position[0] + u_bytes.position[1] > 0 || u_replay.frames_done > 0))
      @(posedge clk);
    clocks(7);
    $display("%t core reset in mid-traffic (%0d bytes out, token beat %0d, replay beat %0d)", $realtime,
             u_bytes.position[0] + u_bytes.position[1], u_tokens.position, u_replay.position);
    u_reset_checker.expect_quiet = 1'b1;
    core_reset(8, 1'b1);
    stop_traffic();

    // every port in the first cycle after the reset
    u_tokens.limit_position = 1;
    u_tokens.enable = 1'b1;
    u_replay.release_frames = 1;
    u_replay.enable = 1'b1;
    u_memory.load({case_dir, "/memory.hex"});
    u_apb.access(1'b0, REG_STATUS, 32'h0, data, accepted);
    $display("%t STATUS 0x%08h in the first pclk cycle after the core reset", $realtime, data);

    // a core reset during the first load burst
    issue_load(int'(load_list[0][1:0]), accepted, rejected);
    while (!(u_memory.r_beats > 0 && u_memory.r_beats % 16 == 5))
      @(posedge clk);
    $display("%t core reset during an AXI read burst (%0d beats returned)", $realtime, u_memory.r_beats);
    core_reset(5, 1'b0);
    u_tokens.enable = 1'b1;
    u_replay.enable = 1'b1;
    u_memory.load({case_dir, "/memory.hex"});
    clocks(1);
    if (u_memory.read_queue.size() != 0)
      fail("the memory model kept a burst across the core reset");

    // the whole case after the resets
    run_loads();
    u_reset_checker.expect_quiet = 1'b0;
    u_tokens.limit_position = 1 << 30;
    start_traffic();
    finish_case();

    // the status crossing cut by a core reset, at offsets where the load's end crosses
    core_reset(5, 1'b0);
    u_tokens.single_beat({6'd0, 1'b1, 1'b1, 8'hFF, 64'h8});
    u_replay.single_beat({6'd0, 1'b0, 1'b1, 8'h00, 64'h0});
    foreach (STATUS_RESET_OFFSETS[i])
      status_during_reset(STATUS_RESET_OFFSETS[i]);
  endtask

  // C0 is loaded and an empty frame with a header error decided, then a LOAD of C1 runs
  // and rst_n falls the given number of cycles after its last read beat, while the status
  // crossing can carry the load's end. The copies must keep their last values during the
  // reset.
  task automatic status_during_reset(input int delay);
    logic [31:0] decision_before;
    logic [31:0] sweep_before;
    logic [31:0] status;
    logic [31:0] decision;
    logic [31:0] sweep;
    logic [31:0] data;
    bit accepted;
    bit cleared;
    bit in_reset;
    int rejected;
    int beats_before;
    int polls;
    longint offset;

    issue_load(0, accepted, rejected);
    wait_load(0, 1'b0);
    while (!tok_tready)
      @(posedge clk);
    u_replay.release_frames = 1;
    u_tokens.enable = 1'b1;
    u_replay.enable = 1'b1;
    data = 32'h0;
    for (polls = 0; polls < 1000 && !data[0]; polls++)
      read_register(REG_IRQ_STATUS, data);
    write_register(REG_IRQ_STATUS, 32'h1);
    decision_before = 32'h0;
    for (polls = 0; polls < 20 && !decision_before[7]; polls++)
      read_register(REG_DECISION, decision_before);
    wait_status_clear(8, cleared);
    u_tokens.enable = 1'b0;
    u_replay.enable = 1'b0;
    read_register(REG_SWEEP_CYCLES, sweep_before);
    if (decision_before[15:0] != 16'h00C0 || sweep_before == 0)
      fail($sformatf("status at reset offset %0d: DECISION 0x%08h, SWEEP_CYCLES %0d after the frame with a header error",
                     delay, decision_before, sweep_before));

    beats_before = u_memory.r_beats;
    issue_load(1, accepted, rejected);
    while (u_memory.r_beats < beats_before + 768)
      @(posedge clk);
    while (u_memory.cycle < u_memory.last_r_cycle + longint'(delay))
      @(posedge clk);
    fork
      core_reset(16, 1'b0);
      begin
        @(negedge rst_n);
        offset = u_memory.cycle - u_memory.last_r_cycle;
        read_register(REG_STATUS, status);
        read_register(REG_DECISION, decision);
        read_register(REG_SWEEP_CYCLES, sweep);
        in_reset = !rst_n;
      end
    join
    if (!in_reset)
      fail($sformatf("status at reset offset %0d: the reads outlasted the core reset", delay));
    else if (!(status == 32'h051 || status == 32'h043) || decision != decision_before
             || sweep != sweep_before)
      fail($sformatf("core reset %0d cycles after the last read beat of a LOAD: STATUS 0x%03h DECISION 0x%08h SWEEP_CYCLES %0d, expected 0x051 or 0x043, 0x%08h and %0d",
                     offset, status, decision, sweep, decision_before, sweep_before));
    else
      $display("%t core reset %0d cycles after the last read beat of a LOAD: STATUS 0x%03h DECISION 0x%08h SWEEP_CYCLES %0d",
               $realtime, offset, status, decision, sweep);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic slverr;
    case_name = "reset";
    load_case(case_name);
    configure();
    run_loads();
    decision_by_number = 1'b1;
    u_tokens.enable = 1'b1;
    u_replay.release_frames = 0;
    u_replay.enable = 1'b1;
    checker_abort = 1'b0;

    // presetn while frame 0 encodes and frame 1 is in intake
    fork
      frame_checker();
    join_none
    while (!(u_replay.release_frames > 0))
      @(posedge clk);
    $display("%t APB reset in mid-frame (token beat %0d of %0d)", $realtime, u_tokens.position, u_tokens.length);
    u_apb.acquire();
    apb_reset(6);
    u_apb.release_bus();
    u_apb.access(1'b0, REG_ID, 32'h0, data, slverr);
    if (data != ID_VALUE || slverr)
      fail($sformatf("ID reads 0x%08h (pslverr %0d) in the first cycle after the APB reset", data, slverr));
    read_register(REG_SET_BASE, data);
    if (data != 32'h0)
      fail($sformatf("SET_BASE[0] reads 0x%08h after the APB reset", data));
    read_register(REG_MAP, data);
    if (data != 32'h0)
      fail($sformatf("MAP[0] reads 0x%08h after the APB reset", data));
    finish_case();
  endtask

  // both resets at their minimum length, then each release offset against a crossing
  task automatic minimum_resets(input int skew);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        pclocks(5);
        clocks(1);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        clocks(skew);
        @(negedge pclk);
        presetn = 1'b0;
        pclocks(5);
        clocks(1);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic wait_core_ready(input longint released);
    fork
      begin
        while (!tok_tready)
          @(posedge clk);
      end
      begin
        clocks(4000);
      end
    join_any
    if (!tok_tready)
      fail($sformatf("tok_tready still low 4000 cycles after the core reset ended at cycle %0d", released));
    else if (clk_cycle - released < 256)
      fail($sformatf("tok_tready rose %0d cycles after the core reset, before the 256-cycle clear", clk_cycle - released));
  endtask

  // Both resets for 6 pclk cycles, rst_n released first and presetn lag pclk cycles later,
  // with no APB access after. The APB copy, all zero, must reach the core as its image.
  task automatic staggered_release(input int lag);
    longint core_released;
    longint apb_released;
    longint rise;
    u_apb.acquire();
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    pclocks(6);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = clk_cycle;
    pclocks(lag);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = clk_cycle;
    u_apb.release_bus();
    rise = -1;
    while (rise < 0 && clk_cycle < apb_released + 4000) begin
      @(posedge clk);
      if (tok_tready)
        rise = clk_cycle;
    end
    if (rise < 0)
      fail($sformatf("presetn %0d pclk cycles after rst_n: tok_tready still low %0d cycles after presetn rose", lag,
                     clk_cycle - apb_released));
    else if (rise - core_released < 256)
      fail($sformatf("presetn %0d pclk cycles after rst_n: tok_tready rose %0d cycles after rst_n, inside the clear",
                     lag, rise - core_released));
    else
      $display("%t presetn %0d pclk cycles after rst_n: tok_tready rose %0d cycles after rst_n, %0d after presetn",
               $realtime, lag, rise - core_released, rise - apb_released);
  endtask

  int load_refused = 0;
  int load_read = 0;
  int load_dropped = 0;

  task automatic crossing_iteration(input int offset, input bit with_load);
    real start_ns;
    real release_ns;
    real assert_ns;
    real length_ns;
    longint released;
    logic [31:0] data;
    logic slverr;
    int bursts;
    logic [31:0] status;

    // the access starts at a pclk edge 8 cycles on; rst_n is released offset clk cycles after it
    length_ns = 50.0 + period_ns;
    @(posedge pclk);
    start_ns = $realtime + 80.0;
    release_ns = start_ns + (real'(offset) + 0.5) * period_ns;
    assert_ns = release_ns - length_ns;
    fork
      begin
        #(assert_ns - $realtime);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        released = clk_cycle;
        u_memory.mark();
      end
      begin
        #(start_ns - $realtime - 1.0);
        if (with_load)
          u_apb.access(1'b1, REG_LOAD, 32'h0, data, slverr);
        else
          u_apb.access(1'b1, REG_MAP + 12'h3C, map_value(15), data, slverr);
      end
    join
    wait_core_ready(released);
    if (with_load) begin
      clocks(1600);
      bursts = u_memory.ar_since_mark;
      read_register(REG_STATUS, status);
      if (slverr && bursts != 0)
        fail($sformatf("offset %0d: LOAD refused with pslverr but %0d bursts were read", offset, bursts));
      if (bursts != 0 && bursts != 48)
        fail($sformatf("offset %0d: %0d read bursts after the reset", offset, bursts));
      if ((bursts == 48) != status[0])
        fail($sformatf("offset %0d: %0d bursts read and STATUS 0x%08h", offset, bursts, status));
      if (slverr)
        load_refused++;
      else if (bursts == 48)
        load_read++;
      else
        load_dropped++;
    end else begin
      if (slverr)
        fail($sformatf("offset %0d: MAP write refused with pslverr", offset));
    end
  endtask

  task automatic run_both_resets();
    int wait_cycles;
    int skew;
    case_name = "reset";
    load_case(case_name);

    // from a random state in the middle of the case
    for (int start = 0; start < 2; start++) begin
      configure();
      run_loads();
      start_traffic();
      wait_cycles = 200 + int'($urandom_range(3000));
      skew = int'($urandom_range(20));
      clocks(wait_cycles);
      $display("%t both resets at minimum length after %0d cycles of traffic, presetn %0d cycles later",
               $realtime, wait_cycles, skew);
      u_tokens.enable = 1'b0;
      u_replay.enable = 1'b0;
      checker_abort = 1'b1;
      u_apb.acquire();
      minimum_resets(skew);
      u_apb.release_bus();
      stop_traffic();
      u_tokens.rewind();
      u_replay.rewind();
      u_bytes.rewind();
      u_memory.load({case_dir, "/memory.hex"});
    end

    for (int lag = 1; lag <= 8; lag++)
      staggered_release(lag);

    // rst_n released in each cycle of a configuration and a command crossing
    configure();
    for (int offset = -8; offset < 72; offset++) begin
      crossing_iteration(offset, 1'b0);
      crossing_iteration(offset, 1'b1);
    end
    $display("%t release offsets -8 to 71: LOAD refused %0d times, read %0d times, taken and dropped by the reset %0d times",
             $realtime, load_refused, load_read, load_dropped);

    configure();
    u_memory.load({case_dir, "/memory.hex"});
    run_loads();
    start_traffic();
    finish_case();
  endtask

  task automatic run_candidates();
    case_name = "candidates";
    load_case(case_name);
    sweep_load_test = frame_count > 1;
    sweep_load_frame = frame_count > 3 ? 3 : 1;
    target_load_test = 1'b1;
    run_case(1'b1);
    if (sweep_load_test && !sweep_load_done)
      fail("the load during a sweep was not run");
    if (!target_load_done)
      $display("%t no frame of the case refreshed, so the load during an encode was not run", $realtime);
  endtask

  task automatic run_refresh();
    case_name = "refresh";
    load_case(case_name);
    relocated_set = 2;
    queued_loads = 1'b1;
    target_load_test = 1'b1;
    encode_follow_set = 0;
    u_bytes.ready_percent = 60;
    run_case(1'b0);
  endtask

  task automatic run_errors();
    case_name = "errors";
    load_case(case_name);
    run_case(1'b0);
    check_error_counts();
  endtask

  task automatic run_drain_race();
    case_name = "drain_race";
    load_case(case_name);
    queued_loads = 1'b1;
    queued_sets = '{2, 2, 1, 0};
    run_case(1'b0);
  endtask

  task automatic run_framing();
    case_name = "framing";
    load_case(case_name);
    intake_hold_frames = '{0, 5};
    u_replay.valid_percent = 85;
    run_case(1'b0);
  endtask

  task automatic run_first_touch();
    case_name = "first_touch";
    load_case(case_name);
    queued_loads = 1'b1;
    queued_sets = '{3, 1, 0, 2, 1};
    reloaded_set = 1;
    run_case(1'b0);
  endtask

  // watchdog
  real deadline_ns = 4.0e5;

  initial begin
    forever begin
      #10000.0;
      if ($realtime > deadline_ns) begin
        fork
          begin
            logic [31:0] status;
            logic [31:0] decision;
            read_register(REG_STATUS, status);
            read_register(REG_DECISION, decision);
            $display("%t watchdog: STATUS 0x%08h DECISION 0x%08h", $realtime, status, decision);
          end
        join_none
        #2000.0;
        $display("%t BENCH ERROR: watchdog expired (%0d bytes of %0d and %0d of %0d, %0d frames checked, token beat %0d, replay beat %0d)",
                 $realtime, u_bytes.position[0], u_bytes.expected_count(0), u_bytes.position[1],
                 u_bytes.expected_count(1), frames_checked, u_tokens.position, u_replay.position);
        u_apb.summary();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "backpressure" ? "workload" : test_name;
    void'($urandom(seed));
    if (test_name == "both_resets" || test_name == "backpressure")
      deadline_ns = 8.0e5;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    reset_both(8);
    check_identity();

    case (test_name)
      "workload": run_workload();
      "stall": run_stall();
      "refresh": run_refresh();
      "candidates": run_candidates();
      "framing": run_framing();
      "first_touch": run_first_touch();
      "drain_race": run_drain_race();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%t %0d stops of the token stream judged", $realtime, intake_stop_frames.size());
    $display("%t %0d LOAD writes rejected and repeated", $realtime, load_rejections);
    u_apb.summary();
    errors += u_apb.errors + u_memory.errors + u_bytes.errors + u_reset_checker.errors;
    $display("%t %0d cycles, %0d errors", $realtime, clk_cycle, errors);
    $display("FIGURE cycles %0d", clk_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
