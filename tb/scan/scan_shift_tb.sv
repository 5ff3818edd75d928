`timescale 1ns/10ps

module scan_shift_tb;

  // chain_length(), CHAINS and SHIFT_CYCLES come from the chain order of the layout
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  cdfa dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift together at 100 MHz
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  logic sent [0:CHAINS-1][0:SHIFT_CYCLES-1];
  logic [31:0] lfsr [0:CHAINS-1];
  int checked [0:CHAINS-1];
  int errors [0:CHAINS-1];
  int failed_chains;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // scan_in changes and scan_out is sampled at the falling edge, after the rising edge
    // at cycle t has shifted, so a chain of length L shows the bit sent at t - L, inverted
    // when L is odd because each scan flop drives its inverted output to the next
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, SHIFT_CYCLES);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = chain_length(chain);
        if (cycle >= length) begin
          logic expected;
          expected = sent[chain][cycle - length] ^ length[0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan: chain %0d cycle %0d out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d checked %0d bits, %0d wrong", chain, chain_length(chain), checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan: %0d chains failed", failed_chains);
      $fatal(1);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
