module cdfa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The pin is sampled like any asynchronous input and the result is used as a
  // synchronous reset, because the scan flops of the kit have no asynchronous reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
