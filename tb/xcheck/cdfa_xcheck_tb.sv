`timescale 1ns / 1ps

module cdfa_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.952;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 2000;
  localparam real RESET_NS = RESET_PCLK_CYCLES * PCLK_PERIOD_NS > RESET_CLK_CYCLES * CLK_PERIOD_NS ?
                             RESET_PCLK_CYCLES * PCLK_PERIOD_NS : RESET_CLK_CYCLES * CLK_PERIOD_NS;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // inputs held at known idle values from time zero
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         tok_tvalid = 1'b0;
  logic [63:0]  tok_tdata = '0;
  logic [7:0]   tok_tkeep = '0;
  logic         tok_tlast = 1'b0;
  logic         tok_tuser = 1'b0;
  logic         rpl_tvalid = 1'b0;
  logic [63:0]  rpl_tdata = '0;
  logic [7:0]   rpl_tkeep = '0;
  logic         rpl_tlast = 1'b0;
  logic         byt_tready = 1'b1;
  logic         axi_arready = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic [1:0]   axi_bresp = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;

  logic [15:0]  scan_out;
  logic         tok_tready;
  logic         rpl_tready;
  logic         byt_tvalid;
  logic [63:0]  byt_tdata;
  logic [7:0]   byt_tkeep;
  logic         byt_tlast;
  logic         byt_tdest;
  logic [7:0]   byt_tuser;
  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         axi_awvalid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  cdfa dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // control outputs by clock
  logic [9:0] core_controls;
  logic [2:0] apb_controls;
  assign core_controls = {tok_tready, rpl_tready, byt_tvalid, byt_tlast,
                          axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready};
  assign apb_controls = {apb_pready, apb_pslverr, apb_irq};

  localparam string CORE_NAMES [10] = '{"tok_tready", "rpl_tready", "byt_tvalid", "byt_tlast",
                                        "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid",
                                        "axi_wlast", "axi_bready"};
  localparam string APB_NAMES [3] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  bit checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        unknown_samples++;
        for (int i = 0; i < 10; i++) begin
          if ($isunknown(core_controls[9 - i])) begin
            $error("%t: %s is %b after reset", $realtime, CORE_NAMES[i], core_controls[9 - i]);
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_controls)) begin
        unknown_samples++;
        for (int i = 0; i < 3; i++) begin
          if ($isunknown(apb_controls[2 - i])) begin
            $error("%t: %s is %b after reset", $realtime, APB_NAMES[i], apb_controls[2 - i]);
          end
        end
      end
    end
  end

  // both resets together at their minimum length, then the clear
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %t", $realtime);

    repeat (CLEAR_CYCLES + SETTLE_CYCLES) @(posedge clk);
    $display("checking control outputs from %t for %0d clk cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("samples: %0d clk, %0d pclk, %0d with an unknown control output", core_samples, apb_samples,
             unknown_samples);
    $display("tok_tready %b, rpl_tready %b at the end", tok_tready, rpl_tready);
    if (unknown_samples == 0 && core_samples == CHECK_CYCLES && apb_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #100000.0;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
