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
  logic             load_held = 1'b0;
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

  int errors = 0;
  int loads_seen = 0;
  int load_delay = 0;
  int ready_count = 0;
  realtime last_load_time = 0;
  realtime reset_end_time = 0;
  logic [1:0] last_load_set;
  bit wrong_reference = 1'b0;

  always #0.476 clk = ~clk;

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

  // context store stand-in: takes a load after load_delay cycles
  assign load_ready = load_valid & (ready_count >= load_delay);

  always @(posedge clk) begin
    if (rst || !load_valid) begin
      ready_count <= 0;
    end else begin
      ready_count <= ready_count + 1;
    end
    if (!rst && load_valid && load_ready) begin
      loads_seen <= loads_seen + 1;
      last_load_set <= load_set;
      last_load_time <= $realtime;
    end
  end

  // no control output unknown once both resets have acted
  bit outputs_checked = 1'b0;

  always @(posedge clk) begin
    if (outputs_checked && $isunknown({apb_pready, apb_pslverr, apb_irq, apb_prdata, cfg_valid, load_valid, load_set})) begin
      fail("control output unknown after reset");
    end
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

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'b0000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 5000);
    if (!apb_pready) begin
      fail($sformatf("apb access to %03x never ended", addr));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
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
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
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
  int          loads_before;

  initial begin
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
    write_ok(12'h038, 32'h0010_801F);
    read_check(12'h04C, 32'h1F1F_F3FF, "MAP[3] reserved bits");
    read_check(12'h038, 32'h0010_8000, "SET_BASE[2] low bits");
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

    // a LOAD while one is held waits until the first has been taken
    load_delay = 200;
    loads_before = loads_seen;
    write_ok(12'h010, 32'h1);
    if (loads_seen != loads_before) begin
      fail("held LOAD taken early");
    end
    write_ok(12'h010, 32'h2);
    if (loads_seen != loads_before + 1 || last_load_set != 2'd1) begin
      fail("second LOAD ended before the held one was taken");
    end
    load_delay = 0;
    repeat (10) @(posedge clk);
    if (loads_seen != loads_before + 2 || last_load_set != 2'd2) begin
      fail("second LOAD not taken");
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
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
