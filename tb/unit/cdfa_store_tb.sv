`timescale 1ns/1ps

module cdfa_store_tb;
  import cdfa_pkg::*;

  localparam int NPORTS = 4;
  localparam logic [NPORTS-1:0] WIDE = 4'b0011;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_valid = 1'b0;
  logic [WORD_BITS-1:0] init_word = '0;
  logic [NPORTS-1:0] req_valid = '0;
  logic [NPORTS-1:0][ROW_BITS-1:0] req_row = '0;
  logic [NPORTS-1:0][1:0] req_halves = '0;
  logic [NPORTS-1:0] req_write = '0;
  logic [NPORTS-1:0][255:0] req_wdata = '0;
  logic [NPORTS-1:0] req_grant;
  logic [NPORTS-1:0] rsp_valid;
  logic [NPORTS-1:0][255:0] rsp_data;

  cdfa_store #(.NPORTS(NPORTS), .WIDE(WIDE)) dut (.*);

  always #0.476 clk = ~clk;

  // reference contents
  logic [255:0] memory [ROWS];
  bit bad_reference;
  int errors;
  int reads [NPORTS];
  int writes [NPORTS];
  int denied [NPORTS];
  int half_reads [2];

  // expected responses, two cycles after the grant
  logic [NPORTS-1:0] expect_valid [3];
  logic [NPORTS-1:0][255:0] expect_data [3];
  logic [NPORTS-1:0][1:0] expect_halves [3];

  function automatic int macro_of(int row, int half);
    int word;
    word = row / 3;
    return (row % 3) * 2 + (half ^ (word % 2));
  endfunction

  function automatic bit shares(int p, int q);
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 2; g++) begin
        if (req_halves[p][h] && req_halves[q][g] && macro_of(req_row[p], h) == macro_of(req_row[q], g)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic new_request(int p, int row_span);
    req_valid[p] = ($urandom_range(0, 3) != 0);
    req_row[p] = ROW_BITS'($urandom_range(0, row_span - 1));
    if (WIDE[p]) begin
      req_halves[p] = 2'($urandom_range(1, 3));
    end else begin
      req_halves[p] = $urandom_range(0, 1) ? 2'b10 : 2'b01;
    end
    req_write[p] = $urandom_range(0, 1);
    req_wdata[p] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic run_init();
    for (int w = 0; w < 256; w++) begin
      init_valid = 1'b1;
      init_word = WORD_BITS'(w);
      @(posedge clk);
      #0.1;
    end
    init_valid = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      memory[r] = '0;
    end
  endtask

  // grant, data and response checks at every cycle
  task automatic check_cycle();
    logic [NPORTS-1:0] expected_grant;
    logic [NPORTS-1:0][255:0] read_snapshot;
    for (int p = 0; p < NPORTS; p++) begin
      expected_grant[p] = req_valid[p] && !init_valid && !rst;
      for (int q = 0; q < p; q++) begin
        if (req_valid[q] && shares(p, q)) begin
          expected_grant[p] = 1'b0;
        end
      end
      if (req_grant[p] !== expected_grant[p]) begin
        $error("port %0d grant %b, expected %b (row %0d halves %b)", p, req_grant[p], expected_grant[p], req_row[p], req_halves[p]);
        errors++;
      end
      if (req_valid[p] && !expected_grant[p] && !init_valid) begin
        denied[p]++;
      end
    end

    for (int p = 0; p < NPORTS; p++) begin
      read_snapshot[p] = memory[req_row[p]];
    end

    expect_valid[2] = expect_valid[1];
    expect_data[2] = expect_data[1];
    expect_halves[2] = expect_halves[1];
    expect_valid[1] = expect_valid[0];
    expect_data[1] = expect_data[0];
    expect_halves[1] = expect_halves[0];
    expect_valid[0] = '0;

    for (int p = 0; p < NPORTS; p++) begin
      if (expected_grant[p]) begin
        if (req_write[p]) begin
          writes[p]++;
          for (int h = 0; h < 2; h++) begin
            if (req_halves[p][h]) begin
              memory[req_row[p]][128*h +: 128] = WIDE[p] ? req_wdata[p][128*h +: 128] : req_wdata[p][127:0];
            end
          end
        end else begin
          reads[p]++;
          expect_valid[0][p] = 1'b1;
          expect_halves[0][p] = req_halves[p];
          for (int h = 0; h < 2; h++) begin
            if (req_halves[p][h]) begin
              half_reads[h]++;
            end
          end
          if (WIDE[p]) begin
            expect_data[0][p] = read_snapshot[p];
          end else begin
            expect_data[0][p] = {128'd0, read_snapshot[p][128*int'(req_halves[p][1]) +: 128]};
          end
          if (bad_reference) begin
            expect_data[0][p][0] = !expect_data[0][p][0];
          end
        end
      end
    end
  endtask

  task automatic check_response();
    for (int p = 0; p < NPORTS; p++) begin
      if (rsp_valid[p] !== expect_valid[1][p]) begin
        $error("port %0d rsp_valid %b, expected %b", p, rsp_valid[p], expect_valid[1][p]);
        errors++;
      end else if (expect_valid[1][p]) begin
        for (int h = 0; h < 2; h++) begin
          if ((WIDE[p] ? expect_halves[1][p][h] : (h == 0)) && rsp_data[p][128*h +: 128] !== expect_data[1][p][128*h +: 128]) begin
            $error("port %0d half %0d read %h, expected %h", p, h, rsp_data[p][128*h +: 128], expect_data[1][p][128*h +: 128]);
            errors++;
          end
        end
        if (!WIDE[p] && rsp_data[p][255:128] !== '0) begin
          $error("port %0d narrow response has upper bits set", p);
          errors++;
        end
      end
    end
  endtask

  initial begin
    bad_reference = $test$plusargs("bad_reference");
    for (int i = 0; i < 3; i++) begin
      expect_valid[i] = '0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    run_init();

    // zero after init, then random traffic, dense rows first for conflicts
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int p = 0; p < NPORTS; p++) begin
        if (!req_valid[p] || req_grant[p]) begin
          new_request(p, (cycle < CYCLES / 2) ? 12 : ROWS);
        end
      end
      init_valid = (cycle % 997) == 500;
      init_word = WORD_BITS'($urandom_range(0, 255));
      #0.2;
      check_response();
      check_cycle();
      if (init_valid) begin
        for (int b = 0; b < 3; b++) begin
          memory[3 * int'(init_word) + b] = '0;
        end
      end
      @(posedge clk);
      #0.1;
    end
    req_valid = '0;
    repeat (3) begin
      #0.2;
      check_response();
      check_cycle();
      @(posedge clk);
      #0.1;
    end

    for (int p = 0; p < NPORTS; p++) begin
      $display("port %0d: %0d reads, %0d writes, %0d cycles denied", p, reads[p], writes[p], denied[p]);
      if (reads[p] == 0 || writes[p] == 0 || (p > 0 && denied[p] == 0)) begin
        $error("port %0d was not exercised", p);
        errors++;
      end
    end
    $display("half 0 reads %0d, half 1 reads %0d", half_reads[0], half_reads[1]);
    if (errors == 0) begin
      $display("STORE PASS");
    end else begin
      $display("STORE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
