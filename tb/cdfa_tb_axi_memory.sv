`timescale 1ns / 1ps

module cdfa_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  localparam logic [31:0] BASE = 32'h0010_0000;
  localparam int ROWS = 3072;

  logic [255:0] memory [0:ROWS-1];

  // address of row 0 of each set, which the testbench moves for a set at another base
  logic [31:0] set_address [4] = '{BASE, BASE + 32'h8000, BASE + 32'h1_0000, BASE + 32'h1_8000};

  // timing and error settings, written by the testbench
  int latency_min = 2;
  int latency_max = 6;
  int ready_percent = 100;
  int rvalid_percent = 100;
  int bvalid_percent = 100;
  int stall_period = 0;
  int stall_length = 0;
  logic [3:0] read_error_sets = '0;
  logic [3:0] write_error_sets = '0;

  // statistics
  int errors = 0;
  longint cycle = 0;
  int ar_count = 0;
  int aw_count = 0;
  int r_beats = 0;
  int w_beats = 0;
  int b_count = 0;
  longint last_ar_cycle = -1;
  longint last_r_cycle = -1;
  longint last_b_cycle = -1;
  longint last_activity_cycle = 0;
  int ar_since_mark = 0;
  longint first_ar_since_mark = -1;
  logic [31:0] ar_addresses [$];
  int error_bursts_read = 0;

  typedef struct {
    logic [31:0] address;
    longint ready_cycle;
    logic error;
  } burst_t;

  burst_t read_queue[$];
  burst_t write_queue[$];
  logic [255:0] wdata_queue[$];
  logic wlast_queue[$];
  burst_t bresp_queue[$];
  int read_beat = 0;

  // protocol hold checks
  logic        ar_pending;
  logic [31:0] ar_held_addr;
  logic        aw_pending;
  logic [31:0] aw_held_addr;
  logic        w_pending;
  logic [255:0] w_held_data;

  task automatic load(input string path);
    for (int i = 0; i < ROWS; i++)
      memory[i] = '0;
    $readmemh(path, memory);
  endtask

  task automatic mark();
    ar_since_mark = 0;
    first_ar_since_mark = -1;
    ar_addresses.delete();
  endtask

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && wdata_queue.size() == 0
      && bresp_queue.size() == 0 && !axi_rvalid && !axi_bvalid;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1'b1;
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit stalled();
    if (stall_period <= 0)
      return 1'b0;
    return (cycle % longint'(stall_period)) < longint'(stall_length);
  endfunction

  // row r of set k is entry 768 k + r of the image
  function automatic int set_of(input logic [31:0] address);
    for (int k = 0; k < 4; k++)
      if (address >= set_address[k] && address - set_address[k] < 32'(768 * 32))
        return k;
    return -1;
  endfunction

  function automatic bit address_ok(input logic [31:0] address);
    int set;
    set = set_of(address);
    return set >= 0 && address - set_address[set] + 32'd512 <= 32'(768 * 32) && address[4:0] == 5'd0;
  endfunction

  function automatic int entry_of(input logic [31:0] address);
    int set;
    set = set_of(address);
    if (set < 0)
      return -ROWS;
    return 768 * set + int'((address - set_address[set]) >> 5);
  endfunction

  // AXI4 forbids a burst across a 4 KB boundary
  function automatic bit crosses_4k(input logic [31:0] address, input logic [7:0] length, input logic [2:0] size);
    logic [32:0] last;
    last = {1'b0, address} + ((33'(length) + 33'd1) << size) - 33'd1;
    return last[32:12] != {1'b0, address[31:12]};
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("%t BENCH ERROR axi: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // outstanding transfers are dropped with the core reset
      read_queue.delete();
      write_queue.delete();
      wdata_queue.delete();
      wlast_queue.delete();
      bresp_queue.delete();
      read_beat = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'd0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
      ar_pending <= 1'b0;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
    end else begin
      // read address
      if (ar_pending && !axi_arvalid)
        report("arvalid dropped before arready");
      if (ar_pending && axi_arvalid && axi_araddr != ar_held_addr)
        report("araddr changed while arvalid waited");
      ar_pending <= axi_arvalid && !axi_arready;
      ar_held_addr <= axi_araddr;
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        if (axi_arlen != 8'd15 || axi_arsize != 3'd5 || axi_arburst != 2'd1)
          report($sformatf("read burst len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
        if (crosses_4k(axi_araddr, axi_arlen, axi_arsize))
          report($sformatf("read burst at 0x%08h, len %0d size %0d, crosses a 4 KB boundary", axi_araddr, axi_arlen,
                           axi_arsize));
        if (!address_ok(axi_araddr))
          report($sformatf("read address 0x%08h outside the memory", axi_araddr));
        burst.address = axi_araddr;
        burst.ready_cycle = cycle + longint'(pick(latency_min, latency_max));
        burst.error = !address_ok(axi_araddr) || read_error_sets[set_of(axi_araddr)];
        if (burst.error)
          error_bursts_read++;
        read_queue.push_back(burst);
        ar_count++;
        last_ar_cycle = cycle;
        if (ar_since_mark == 0)
          first_ar_since_mark = cycle;
        ar_since_mark++;
        ar_addresses.push_back(axi_araddr);
        last_activity_cycle = cycle;
      end
      axi_arready <= chance(ready_percent) && !stalled();

      // read data
      if (axi_rvalid && axi_rready) begin
        r_beats++;
        last_r_cycle = cycle;
        last_activity_cycle = cycle;
        read_beat++;
        if (read_beat == 16) begin
          read_beat = 0;
          void'(read_queue.pop_front());
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (read_queue.size() > 0 && read_queue[0].ready_cycle <= cycle && chance(rvalid_percent) && !stalled()) begin
          int row;
          row = entry_of(read_queue[0].address) + read_beat;
          axi_rvalid <= 1'b1;
          axi_rdata <= (row >= 0 && row < ROWS) ? memory[row] : '0;
          axi_rresp <= read_queue[0].error ? 2'b10 : 2'b00;
          axi_rlast <= read_beat == 15;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      // write address
      if (aw_pending && !axi_awvalid)
        report("awvalid dropped before awready");
      if (aw_pending && axi_awvalid && axi_awaddr != aw_held_addr)
        report("awaddr changed while awvalid waited");
      aw_pending <= axi_awvalid && !axi_awready;
      aw_held_addr <= axi_awaddr;
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        if (axi_awlen != 8'd15 || axi_awsize != 3'd5 || axi_awburst != 2'd1)
          report($sformatf("write burst len %0d size %0d burst %0d", axi_awlen, axi_awsize, axi_awburst));
        if (crosses_4k(axi_awaddr, axi_awlen, axi_awsize))
          report($sformatf("write burst at 0x%08h, len %0d size %0d, crosses a 4 KB boundary", axi_awaddr, axi_awlen,
                           axi_awsize));
        if (!address_ok(axi_awaddr))
          report($sformatf("write address 0x%08h outside the memory", axi_awaddr));
        burst.address = axi_awaddr;
        burst.ready_cycle = 0;
        burst.error = !address_ok(axi_awaddr) || write_error_sets[set_of(axi_awaddr)];
        write_queue.push_back(burst);
        aw_count++;
        last_activity_cycle = cycle;
      end
      axi_awready <= chance(ready_percent) && !stalled();

      // write data, which may lead its address
      if (w_pending && !axi_wvalid)
        report("wvalid dropped before wready");
      if (w_pending && axi_wvalid && axi_wdata != w_held_data)
        report("wdata changed while wvalid waited");
      w_pending <= axi_wvalid && !axi_wready;
      w_held_data <= axi_wdata;
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1)
          report($sformatf("wstrb 0x%08h is not all ones", axi_wstrb));
        wdata_queue.push_back(axi_wdata);
        wlast_queue.push_back(axi_wlast);
        w_beats++;
        last_activity_cycle = cycle;
      end
      axi_wready <= chance(ready_percent) && !stalled();

      // complete a burst once its address and all beats are in
      if (write_queue.size() > 0 && wdata_queue.size() >= 16) begin
        burst_t burst;
        burst = write_queue.pop_front();
        for (int beat = 0; beat < 16; beat++) begin
          logic [255:0] data;
          logic last;
          int row;
          data = wdata_queue.pop_front();
          last = wlast_queue.pop_front();
          if (last != (beat == 15))
            report($sformatf("wlast %0d on beat %0d of the burst to 0x%08h", last, beat, burst.address));
          row = entry_of(burst.address) + beat;
          if (!burst.error && row >= 0 && row < ROWS)
            memory[row] = data;
        end
        burst.ready_cycle = cycle + longint'(pick(latency_min, latency_max));
        bresp_queue.push_back(burst);
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        b_count++;
        last_b_cycle = cycle;
        last_activity_cycle = cycle;
        void'(bresp_queue.pop_front());
      end
      if (!axi_bvalid || axi_bready) begin
        if (bresp_queue.size() > 0 && bresp_queue[0].ready_cycle <= cycle && chance(bvalid_percent) && !stalled()) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= bresp_queue[0].error ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
