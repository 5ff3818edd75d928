`timescale 1ns / 1ps

module cdfa_tb_apb_manager (
  input  logic        pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int timeout_cycles = 200000;
  int errors = 0;
  int accesses = 0;
  int next_ticket = 0;
  int serving = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("%t BENCH ERROR apb: %s", $realtime, text);
  endtask

  // tickets serve the waiting processes in order, so a polling loop cannot starve another
  task automatic acquire();
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket)
      @(posedge pclk);
  endtask

  task automatic release_bus();
    serving++;
  endtask

  // drives 1 ns after a pclk edge and samples pready at the falling edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic slverr);
    int waited;
    bit finished;
    acquire();
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    finished = 1'b0;
    rdata = 32'h0;
    slverr = 1'b0;
    while (!finished && waited < timeout_cycles) begin
      @(negedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        finished = 1'b1;
      end
      @(posedge pclk);
      #1.0;
      waited++;
    end
    if (!finished)
      report($sformatf("access to 0x%03h not completed after %0d pclk cycles", address, waited));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    accesses++;
    release_bus();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    access(1'b1, address, data, rdata, slverr);
    if (slverr)
      report($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    access(1'b0, address, 32'h0, data, slverr);
    if (slverr)
      report($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

endmodule
