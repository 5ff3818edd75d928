`timescale 1ns/1ps

module cdfa_cost_engine_tb;
  import cdfa_pkg::*;

  parameter int SCORE_SLICES = 32;

  localparam int NOMINAL_CYCLES = ROWS * 64 / SCORE_SLICES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.476 clk = ~clk;

  // engine
  logic                       sweep_start = 1'b0;
  logic                       sweep_set = 1'b0;
  logic [3:0]                 sweep_allowed = 4'b0001;
  logic [1:0]                 hist_read_valid;
  logic [ROW_BITS-1:0]        hist_read_row;
  logic [1:0]                 hist_read_halves;
  logic [1:0]                 hist_read_grant;
  logic [1:0][HALF_BITS-1:0]  hist_read_data;
  logic [1:0]                 hist_clear_valid;
  logic [ROW_BITS-1:0]        hist_clear_row;
  logic [1:0]                 hist_clear_halves;
  logic [1:0]                 hist_clear_grant;
  logic [3:0]                 cand_read_valid;
  logic [ROW_BITS-1:0]        cand_read_row;
  logic [1:0]                 cand_read_halves;
  logic [3:0]                 cand_read_grant;
  logic [3:0][HALF_BITS-1:0]  cand_read_data;
  logic                       decision_valid;
  logic [1:0]                 decision_primary;
  logic [3:0][TOTAL_BITS-1:0] totals;
  logic                       sweep_done;
  logic [15:0]                sweep_cycles;
  logic [15:0]                sweep_latency;
  logic [7:0]                 decision_cycles;

  cdfa_cost_engine #(.SCORE_SLICES(SCORE_SLICES)) dut (
    .clk, .rst, .scan_en(1'b0),
    .sweep_start, .sweep_set, .sweep_allowed,
    .hist_read_valid, .hist_read_row, .hist_read_halves, .hist_read_grant, .hist_read_data,
    .hist_clear_valid, .hist_clear_row, .hist_clear_halves, .hist_clear_grant,
    .cand_read_valid, .cand_read_row, .cand_read_halves, .cand_read_grant, .cand_read_data,
    .decision_valid, .decision_primary, .totals, .sweep_done,
    .sweep_cycles, .sweep_latency, .decision_cycles
  );

  // histogram stores: port 0 loads, 1 reads back, 2 sweep read, 3 sweep clear
  logic [1:0][3:0]            h_valid;
  logic [1:0][3:0][9:0]       h_row;
  logic [1:0][3:0][1:0]       h_halves;
  logic [1:0][3:0]            h_write;
  logic [1:0][3:0][255:0]     h_wdata;
  logic [1:0][3:0]            h_grant;
  logic [1:0][3:0]            h_rsp_valid;
  logic [1:0][3:0][255:0]     h_rsp_data;
  logic [1:0]                 load_h_valid = '0;
  logic [9:0]                 load_row = '0;
  logic [1:0]                 load_halves = '0;
  logic [255:0]               load_data = '0;
  logic [1:0]                 check_valid = '0;
  logic [9:0]                 check_row = '0;
  logic [1:0]                 check_halves = '0;

  for (genvar k = 0; k < 2; k++) begin : g_hist
    assign h_valid[k] = {hist_clear_valid[k], hist_read_valid[k], check_valid[k], load_h_valid[k]};
    assign h_row[k] = {hist_clear_row, hist_read_row, check_row, load_row};
    assign h_halves[k] = {hist_clear_halves, hist_read_halves, check_halves, load_halves};
    assign h_write[k] = 4'b1001;
    assign h_wdata[k] = {256'd0, 256'd0, 256'd0, load_data};
    assign hist_read_grant[k] = h_grant[k][2];
    assign hist_clear_grant[k] = h_grant[k][3];
    assign hist_read_data[k] = h_rsp_data[k][2][127:0];

    cdfa_store #(.NPORTS(4), .WIDE(4'b0000)) u_store (
      .clk, .rst,
      .init_valid (1'b0),
      .init_word  (8'd0),
      .req_valid  (h_valid[k]),
      .req_row    (h_row[k]),
      .req_halves (h_halves[k]),
      .req_write  (h_write[k]),
      .req_wdata  (h_wdata[k]),
      .req_grant  (h_grant[k]),
      .rsp_valid  (h_rsp_valid[k]),
      .rsp_data   (h_rsp_data[k])
    );
  end

  // candidate stores: port 0 loads (wide), port 1 sweep read
  logic [3:0][1:0]            c_valid;
  logic [3:0][1:0][9:0]       c_row;
  logic [3:0][1:0][1:0]       c_halves;
  logic [3:0][1:0][255:0]     c_wdata;
  logic [3:0][1:0]            c_grant;
  logic [3:0][1:0]            c_rsp_valid;
  logic [3:0][1:0][255:0]     c_rsp_data;
  logic [3:0]                 load_c_valid = '0;
  logic [3:0]                 busy_c_valid = '0;

  for (genvar c = 0; c < 4; c++) begin : g_cand
    assign c_valid[c] = {cand_read_valid[c], load_c_valid[c] | busy_c_valid[c]};
    assign c_row[c] = {cand_read_row, load_row};
    assign c_halves[c] = {cand_read_halves, 2'b11};
    assign c_wdata[c] = {256'd0, load_data};
    assign cand_read_grant[c] = c_grant[c][1];
    assign cand_read_data[c] = c_rsp_data[c][1][127:0];

    cdfa_store #(.NPORTS(2), .WIDE(2'b01)) u_store (
      .clk, .rst,
      .init_valid (1'b0),
      .init_word  (8'd0),
      .req_valid  (c_valid[c]),
      .req_row    (c_row[c]),
      .req_halves (c_halves[c]),
      .req_write  ({1'b0, load_c_valid[c]}),
      .req_wdata  (c_wdata[c]),
      .req_grant  (c_grant[c]),
      .rsp_valid  (c_rsp_valid[c]),
      .rsp_data   (c_rsp_data[c])
    );
  end

  // reference data and model
  logic [15:0] counts [2][ROWS][16];
  logic [15:0] icdf [4][ROWS][16];
  logic [TOTAL_BITS-1:0] expected_total [4];
  int errors;
  bit bad_reference;
  bit stall;
  bit refuse;

  localparam int TABLE [16] = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15};

  function automatic int cost_of(int fl, int fh);
    int diff;
    int m;
    int f;
    diff = fl - fh;
    if (diff <= 0) begin
      return 255;
    end
    if (diff >= 32768) begin
      return 0;
    end
    m = 0;
    while ((diff >> (m + 1)) != 0) begin
      m++;
    end
    f = ((diff << 4) >> m) & 15;
    return 16 * (15 - m) - TABLE[f];
  endfunction

  task automatic make_data(int k);
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < 16; s++) begin
        case ($urandom_range(0, 9))
          0, 1, 2, 3: counts[k][r][s] = 16'd0;
          4:          counts[k][r][s] = 16'd65535;
          5:          counts[k][r][s] = 16'($urandom);
          default:    counts[k][r][s] = 16'($urandom_range(0, 300));
        endcase
      end
    end
  endtask

  task automatic make_candidates();
    int value;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        value = 32768;
        for (int i = 0; i < 15; i++) begin
          if ($urandom_range(0, 40) == 0) begin
            value = $urandom_range(0, 65535);
          end else begin
            value = $urandom_range(0, value);
          end
          icdf[c][r][i] = 16'(value);
        end
        icdf[c][r][15] = 16'($urandom_range(0, 32));
      end
    end
  endtask

  task automatic reference(int k, logic [3:0] allowed, output int primary);
    longint best;
    for (int c = 0; c < 4; c++) begin
      expected_total[c] = '0;
      for (int r = 0; r < ROWS; r++) begin
        for (int s = 0; s < 16; s++) begin
          expected_total[c] += TOTAL_BITS'(counts[k][r][s]) * TOTAL_BITS'(cost_of(s == 0 ? 32768 : int'(icdf[c][r][s-1]), s == 15 ? 0 : int'(icdf[c][r][s])));
        end
      end
    end
    if (bad_reference) begin
      expected_total[2] += 1;
    end
    primary = 0;
    best = longint'(expected_total[0]);
    for (int c = 1; c < 4; c++) begin
      if (allowed[c] && longint'(expected_total[c]) < best) begin
        best = longint'(expected_total[c]);
        primary = c;
      end
    end
  endtask

  task automatic load_stores(int k);
    for (int r = 0; r < ROWS; r++) begin
      for (int h = 0; h < 2; h++) begin
        load_row = 10'(r);
        load_halves = h ? 2'b10 : 2'b01;
        for (int j = 0; j < 8; j++) begin
          load_data[16*j +: 16] = counts[k][r][8*h + j];
        end
        load_h_valid[k] = 1'b1;
        @(posedge clk);
        #0.1;
      end
      load_h_valid = '0;
    end
    for (int r = 0; r < ROWS; r++) begin
      load_row = 10'(r);
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          load_data[16*i +: 16] = icdf[c][r][i];
        end
        load_c_valid = 4'(1 << c);
        @(posedge clk);
        #0.1;
      end
      load_c_valid = '0;
    end
  endtask

  // histogram set must read back as zero after the sweep
  task automatic check_cleared(int k);
    int nonzero;
    nonzero = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int h = 0; h < 2; h++) begin
        check_row = 10'(r);
        check_halves = h ? 2'b10 : 2'b01;
        check_valid[k] = 1'b1;
        @(posedge clk);
        #0.1;
        check_valid[k] = 1'b0;
        @(posedge clk);
        @(posedge clk);
        #0.1;
        if (h_rsp_data[k][1][127:0] !== '0) begin
          nonzero++;
        end
      end
    end
    if (nonzero != 0) begin
      $error("set %0d: %0d half rows not cleared", k, nonzero);
      errors++;
    end
  endtask

  task automatic sweep(int k, logic [3:0] allowed);
    int primary;
    int start_cycle;
    int done_cycle;
    int decision_cycle;
    int cycle;
    int done_pulses;
    int expected_done_cycle;
    int held_cycles;
    reference(k, allowed, primary);
    sweep_set = 1'(k);
    sweep_allowed = allowed;
    sweep_start = 1'b1;
    @(posedge clk);
    #0.1;
    sweep_start = 1'b0;
    cycle = 0;
    done_cycle = -1;
    decision_cycle = -1;
    done_pulses = 0;
    expected_done_cycle = -1;
    held_cycles = 0;
    while (decision_cycle < 0 || done_cycle < 0 || (refuse && cycle < expected_done_cycle + 20)) begin
      if (stall) begin
        busy_c_valid = 4'($urandom_range(0, 15)) & {4{$urandom_range(0, 7) == 0}};
      end

      // port 1 of the swept set takes macros from the clears, and holds the clear of the
      // second-last half row for six cycles so that the last clear waits behind it
      if (refuse) begin
        check_valid = '0;
        if (hist_clear_valid[k] && hist_clear_row == 10'(ROWS - 1) && hist_clear_halves == 2'b01 && held_cycles < 6) begin
          held_cycles++;
          check_row = 10'(ROWS - 1);
          check_halves = 2'b01;
          check_valid[k] = 1'b1;
        end else if ($urandom_range(0, 11) == 0) begin
          check_row = 10'($urandom_range(0, ROWS - 1));
          check_halves = 2'($urandom_range(1, 3));
          check_valid[k] = 1'b1;
        end
        #0.05;
        if (hist_clear_valid[k] && hist_clear_grant[k] && hist_clear_row == 10'(ROWS - 1) && hist_clear_halves == 2'b10) begin
          expected_done_cycle = cycle + 1;
        end
      end

      @(posedge clk);
      #0.1;
      cycle++;
      if (sweep_done) begin
        done_cycle = cycle;
        done_pulses++;
      end
      if (decision_valid) begin
        decision_cycle = cycle;
        for (int c = 0; c < 4; c++) begin
          if (totals[c] !== expected_total[c]) begin
            $error("set %0d: total %0d is %0d, expected %0d", k, c, totals[c], expected_total[c]);
            errors++;
          end
        end
        if (decision_primary !== 2'(primary)) begin
          $error("set %0d allowed %b: primary %0d, expected %0d", k, allowed, decision_primary, primary);
          errors++;
        end
      end
      if (cycle > 4 * NOMINAL_CYCLES + 100) begin
        $error("sweep did not finish");
        errors++;
        break;
      end
    end
    busy_c_valid = '0;
    if (refuse) begin
      check_valid = '0;
      if (done_pulses != 1 || done_cycle != expected_done_cycle) begin
        $error("set %0d: %0d sweep_done pulses, the last in cycle %0d, last clear written in cycle %0d", k, done_pulses,
               done_cycle, expected_done_cycle - 1);
        errors++;
      end
    end
    @(posedge clk);
    #0.1;
    $display("FIGURE score_slices %0d", SCORE_SLICES);
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE sweep_latency %0d", sweep_latency);
    $display("FIGURE decision_cycles %0d", decision_cycles);
    $display("set %0d: primary %0d, totals %0d %0d %0d %0d, done at %0d, decision at %0d", k, decision_primary,
             totals[0], totals[1], totals[2], totals[3], done_cycle, decision_cycle);
    if (!stall && !refuse && sweep_cycles != 16'(NOMINAL_CYCLES)) begin
      $error("sweep_cycles %0d, expected %0d", sweep_cycles, NOMINAL_CYCLES);
      errors++;
    end
    if (decision_cycles > 16 || decision_cycles == 0) begin
      $error("decision_cycles %0d", decision_cycles);
      errors++;
    end
    if (!stall && !refuse && decision_cycle != int'(sweep_latency) + int'(sweep_cycles) - 1 + int'(decision_cycles)) begin
      $error("decision in cycle %0d does not match the counters", decision_cycle);
      errors++;
    end
    check_cleared(k);
  endtask

  initial begin
    bad_reference = $test$plusargs("bad_reference");
    stall = $test$plusargs("stall");
    refuse = $test$plusargs("refuse");
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    @(posedge clk);
    #0.1;

    make_candidates();
    make_data(0);
    make_data(1);
    load_stores(0);
    load_stores(1);
    sweep(0, 4'b1111);
    sweep(1, 4'b0101);
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < 16; s++) begin
        counts[0][r][s] = 16'(s < 4 ? $urandom_range(0, 50) : 0);
      end
    end
    load_stores(0);
    sweep(0, 4'b0001);

    if (errors == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule
