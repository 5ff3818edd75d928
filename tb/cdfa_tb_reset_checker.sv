`timescale 1ns / 1ps

module cdfa_tb_reset_checker (
  input logic clk,
  input logic rst_n,
  input logic tok_tready,
  input logic rpl_tready,
  input logic byt_tvalid,
  input logic axi_arvalid,
  input logic axi_awvalid,
  input logic axi_wvalid
);

  bit expect_quiet = 1'b0;
  int errors = 0;
  int low_cycles = 0;
  int since_release = 1 << 30;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("%t BENCH ERROR reset: %s", $realtime, text);
  endtask

  // the reset is synchronized, so the ports are judged from the fourth cycle of rst_n low
  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles <= low_cycles + 1;
      since_release <= 0;
      if (expect_quiet && low_cycles >= 4) begin
        if (tok_tready || rpl_tready)
          report($sformatf("stream ready during the core reset (tok %0d rpl %0d)", tok_tready, rpl_tready));
        if (byt_tvalid)
          report("byt_tvalid during the core reset");
        if (axi_arvalid || axi_awvalid || axi_wvalid)
          report($sformatf("AXI request during the core reset (ar %0d aw %0d w %0d)", axi_arvalid, axi_awvalid,
                           axi_wvalid));
      end
    end else begin
      low_cycles <= 0;
      if (since_release < (1 << 30))
        since_release <= since_release + 1;
      if (expect_quiet && since_release < 256 && (tok_tready || rpl_tready))
        report($sformatf("stream ready %0d cycles after the core reset, inside the 256-cycle clear",
                         since_release));
    end
  end

endmodule
