module cdfa_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             out_free;

  // in_ready and every output come straight from flops; out_ready only steers
  // the load enables of this group, so it can sit beside the pins
  assign in_ready = ready_q;
  assign accept = in_valid & ready_q;
  assign out_free = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & accept) begin
      skid_data <= in_data;
    end
  end

endmodule
