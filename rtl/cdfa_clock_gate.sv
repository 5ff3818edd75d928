module cdfa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  // An unconnected scan_en leaves the latch unknown whenever enable is low, and the
  // gated registers then lose updates without any unknown value reaching a port. The
  // run stops here, at the first clock, instead of failing much later on wrong data.
  always_ff @(posedge clk) begin
    assert (!$isunknown(test_enable))
      else $fatal(1, "clock gate test enable is unknown");
  end

endmodule
