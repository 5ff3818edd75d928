module cdfa_axi_manager #(
  parameter int READS_OUTSTANDING = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         ld_start,
  input  logic [31:0]  ld_base,
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [255:0] ld_data,
  output logic         ld_done,
  output logic         ld_error,

  input  logic         sv_start,
  input  logic [31:0]  sv_base,
  input  logic         sv_valid,
  output logic         sv_ready,
  input  logic [255:0] sv_data,
  output logic         sv_done,
  output logic         sv_error,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam int BURSTS = 48;
  localparam int BURST_BYTES = 512;
  localparam int OUTSTANDING_BITS = $clog2(READS_OUTSTANDING + 1);

  // fixed burst shape
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awlen = 8'd15;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // read addresses
  logic                        read_active;
  logic [5:0]                  ar_count;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [OUTSTANDING_BITS-1:0] in_flight;
  logic                        ar_fire;
  logic                        ar_issue;
  logic                        burst_end;

  assign ar_fire = axi_arvalid & axi_arready;
  assign in_flight = outstanding + OUTSTANDING_BITS'(axi_arvalid);
  assign ar_issue = read_active & (ar_count != 6'(BURSTS)) & (in_flight < OUTSTANDING_BITS'(READS_OUTSTANDING))
                  & (~axi_arvalid | axi_arready);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      ar_count <= '0;
      outstanding <= '0;
    end else begin
      if (ld_start) begin
        ar_count <= '0;
      end else if (ar_issue) begin
        ar_count <= ar_count + 1'b1;
      end
      if (ar_issue) begin
        axi_arvalid <= 1'b1;
      end else if (ar_fire) begin
        axi_arvalid <= 1'b0;
      end
      outstanding <= outstanding + OUTSTANDING_BITS'(ar_fire) - OUTSTANDING_BITS'(burst_end);
    end
  end

  always_ff @(posedge clk) begin
    if (ld_start) begin
      axi_araddr <= ld_base;
    end else if (ar_fire) begin
      axi_araddr <= axi_araddr + 32'(BURST_BYTES);
    end
  end

  // read data pin registers
  logic         r_capture;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic [3:0]   r_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_capture <= 1'b0;
    end else begin
      r_capture <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
  end

  // rlast is not needed: every burst is 16 beats, counted here
  always_ff @(posedge clk) begin
    if (rst | ld_start) begin
      r_beat <= '0;
    end else if (r_capture) begin
      r_beat <= r_beat + 1'b1;
    end
  end

  assign burst_end = r_capture & (r_beat == 4'd15);

  always_ff @(posedge clk) begin
    if (~rst & r_capture) begin
      assert (r_last == (r_beat == 4'd15))
        else $error("read burst length differs from 16 beats");
    end
  end

  // read row queue
  logic [1:0][255:0] row_queue;
  logic              row_write;
  logic              row_read;
  logic [1:0]        row_count;
  logic [1:0]        row_total;
  logic [1:0]        row_total_next;
  logic              pop;

  assign pop = ld_valid & ld_ready;
  assign ld_valid = row_count != 2'd0;
  assign ld_data = row_queue[row_read];

  always_ff @(posedge clk) begin
    if (r_capture) begin
      row_queue[row_write] <= r_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= 1'b0;
      row_read <= 1'b0;
      row_count <= '0;
    end else begin
      if (r_capture) begin
        row_write <= ~row_write;
      end
      if (pop) begin
        row_read <= ~row_read;
      end
      row_count <= row_count + 2'(r_capture) - 2'(pop);
    end
  end

  // rready rises only when a beat taken next cycle still fits behind the pin register
  assign row_total = row_count + 2'(r_capture);
  assign row_total_next = row_total + 2'(axi_rvalid & axi_rready) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= read_active & (row_total_next < 2'd2);
    end
  end

  // load completion
  logic [9:0] rows_out;
  logic       read_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      rows_out <= '0;
      read_fault <= 1'b0;
      ld_done <= 1'b0;
      ld_error <= 1'b0;
    end else begin
      ld_done <= 1'b0;
      if (ld_start) begin
        read_active <= 1'b1;
        rows_out <= '0;
        read_fault <= 1'b0;
        ld_error <= 1'b0;
      end else begin
        if (r_capture & (r_resp != 2'b00)) begin
          read_fault <= 1'b1;
        end
        if (pop) begin
          rows_out <= rows_out + 1'b1;
        end
        if (pop & (rows_out == 10'd767)) begin
          read_active <= 1'b0;
          ld_done <= 1'b1;
          ld_error <= read_fault;
        end
      end
    end
  end

  // write addresses
  logic       write_active;
  logic [5:0] aw_count;
  logic       aw_fire;
  logic       aw_issue;

  assign aw_fire = axi_awvalid & axi_awready;
  assign aw_issue = write_active & (aw_count != 6'(BURSTS)) & (~axi_awvalid | axi_awready);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      aw_count <= '0;
    end else begin
      if (sv_start) begin
        aw_count <= '0;
      end else if (aw_issue) begin
        aw_count <= aw_count + 1'b1;
      end
      if (aw_issue) begin
        axi_awvalid <= 1'b1;
      end else if (aw_fire) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sv_start) begin
      axi_awaddr <= sv_base;
    end else if (aw_fire) begin
      axi_awaddr <= axi_awaddr + 32'(BURST_BYTES);
    end
  end

  // write data
  logic       w_accept;
  logic       w_ready;
  logic [3:0] w_beat;

  assign sv_ready = w_ready & write_active;
  assign w_accept = sv_valid & sv_ready;

  always_ff @(posedge clk) begin
    if (rst | sv_start) begin
      w_beat <= '0;
    end else if (w_accept) begin
      w_beat <= w_beat + 1'b1;
    end
  end

  cdfa_skid_buffer #(
    .WIDTH(257)
  ) u_write_skid (
    .clk      (clk),
    .rst      (rst),
    .in_valid (sv_valid & write_active),
    .in_ready (w_ready),
    .in_data  ({w_beat == 4'd15, sv_data}),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data ({axi_wlast, axi_wdata})
  );

  // write responses
  logic       b_capture;
  logic [1:0] b_resp;
  logic [5:0] b_count;
  logic       write_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_capture <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      b_capture <= axi_bvalid & axi_bready;
      axi_bready <= write_active;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      b_count <= '0;
      write_fault <= 1'b0;
      sv_done <= 1'b0;
      sv_error <= 1'b0;
    end else begin
      sv_done <= 1'b0;
      if (sv_start) begin
        write_active <= 1'b1;
        b_count <= '0;
        write_fault <= 1'b0;
        sv_error <= 1'b0;
      end else if (b_capture) begin
        b_count <= b_count + 1'b1;
        if (b_resp != 2'b00) begin
          write_fault <= 1'b1;
        end
        if (b_count == 6'(BURSTS - 1)) begin
          write_active <= 1'b0;
          sv_done <= 1'b1;
          sv_error <= write_fault | (b_resp != 2'b00);
        end
      end
    end
  end

endmodule
