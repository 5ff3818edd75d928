module equiv_case (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_en,
  input  logic [3:0] data,
  output logic [3:0] count,
  output logic       parity
);

  logic rst;
  logic prst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge pclk) begin
    prst <= ~presetn;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (!scan_en) begin
      count <= count + data;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      parity <= 1'b0;
    end else begin
      parity <= ^data;
    end
  end

endmodule
