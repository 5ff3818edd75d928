module cdfa_token_in #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        accept_enable,

  input  logic        tok_tvalid,
  output logic        tok_tready,
  input  logic [63:0] tok_tdata,
  input  logic [7:0]  tok_tkeep,
  input  logic        tok_tlast,
  input  logic        tok_tuser,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_header,
  output logic [63:0] out_data,
  output logic [1:0]  out_keep,
  output logic        out_last
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int BEAT_BITS = 68;

  logic                 ready_q;
  logic                 capture_valid;
  logic [BEAT_BITS-1:0] capture_beat;
  logic [BEAT_BITS-1:0] queue [DEPTH];
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS:0]    queue_count;
  logic                 accept;
  logic                 pop;
  logic [BEAT_BITS-1:0] head;

  assign tok_tready = ready_q;
  assign accept = tok_tvalid & ready_q;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    capture_beat <= {tok_tuser, tok_tlast, tok_tkeep[4], tok_tkeep[0], tok_tdata};
  end

  // beat queue behind a head register
  logic                 head_valid;
  logic                 head_load;
  logic                 queue_empty;
  logic                 bypass;
  logic                 queue_write;
  logic                 queue_read;
  logic [PTR_BITS+1:0]  stored;
  logic [PTR_BITS+1:0]  stored_next;

  assign out_valid = head_valid;
  assign pop = head_valid & out_ready;
  assign head_load = ~head_valid | pop;
  assign queue_empty = queue_count == '0;
  assign queue_read = head_load & ~queue_empty;
  assign bypass = head_load & queue_empty & capture_valid;
  assign queue_write = capture_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[write_ptr] <= capture_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      head <= queue[read_ptr];
    end else if (bypass) begin
      head <= capture_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (queue_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (queue_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      queue_count <= queue_count + (PTR_BITS+1)'(queue_write) - (PTR_BITS+1)'(queue_read);
      if (head_load) begin
        head_valid <= queue_read | bypass;
      end
    end
  end

  // registered ready
  // the head, the queue and the pin register never hold more than DEPTH + 1 beats, so
  // tok_tready can be a flop that rises only when a beat taken next cycle still fits
  assign stored = (PTR_BITS+2)'(queue_count) + (PTR_BITS+2)'(capture_valid) + (PTR_BITS+2)'(head_valid);
  assign stored_next = stored + (PTR_BITS+2)'(accept) - (PTR_BITS+2)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & (stored_next <= (PTR_BITS+2)'(DEPTH));
    end
  end

  assign out_header = head[67];
  assign out_last = head[66];
  assign out_keep = head[65:64];
  assign out_data = head[63:0];

endmodule
