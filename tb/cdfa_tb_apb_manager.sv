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

  // longest wait of each access, in wait states
  localparam int READ_WAITS = 2;
  localparam int WRITE_WAITS = 2;
  localparam int CONFIG_WAITS = 7;
  localparam int LOAD_WAITS = 5;

  int timeout_cycles = 200000;
  int errors = 0;
  int accesses = 0;
  int next_ticket = 0;
  int serving = 0;
  int longest_wait [4] = '{0, 0, 0, 0};
  int breaches = 0;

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

  // read, plain write, SET_BASE or MAP, LOAD
  function automatic int access_kind(input bit write, input logic [11:0] address, input logic [3:0] strobe);
    if (!write)
      return 0;
    if (address[11:2] == 10'h004 && strobe[0])
      return 3;
    if (address[11:4] == 8'h03 || address[11:6] == 6'h01)
      return 2;
    return 1;
  endfunction

  function automatic int wait_limit(input int kind);
    case (kind)
      0: return READ_WAITS;
      2: return CONFIG_WAITS;
      3: return LOAD_WAITS;
      default: return WRITE_WAITS;
    endcase
  endfunction

  function automatic string describe(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (!write)
      return $sformatf("read of 0x%03h", address);
    if (address[11:2] == 10'h004)
      return $sformatf("LOAD write of set %0d", data[1:0]);
    return $sformatf("write of 0x%08h to 0x%03h", data, address);
  endfunction

  // drives 1 ns after a pclk edge and samples pready at the falling edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic slverr);
    int waits;
    int kind;
    int limit;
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
    kind = access_kind(write, address, apb_pstrb);
    limit = wait_limit(kind);
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    finished = 1'b0;
    rdata = 32'h0;
    slverr = 1'b0;

    // A breach is reported when it happens, because an access that waits on the core may
    // never end once the bench itself waits on the bus.
    while (!finished && waits < timeout_cycles) begin
      @(negedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        finished = 1'b1;
      end else begin
        waits++;
        if (waits == limit + 1) begin
          breaches++;
          report($sformatf("%s has reached wait state %0d, beyond the limit of %0d", describe(write, address, data),
                           waits, limit));
        end
      end
      @(posedge pclk);
      #1.0;
    end
    if (!finished)
      report($sformatf("%s not completed after %0d pclk cycles", describe(write, address, data), waits));
    else if (waits > limit)
      $display("%t apb: %s completed after %0d wait states", $realtime, describe(write, address, data), waits);
    if (waits > longest_wait[kind])
      longest_wait[kind] = waits;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    accesses++;
    release_bus();
  endtask

  task automatic summary();
    $display("%t apb: %0d accesses, longest wait states: read %0d, write %0d, SET_BASE or MAP %0d, LOAD %0d, %0d over the limit",
             $realtime, accesses, longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3], breaches);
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
