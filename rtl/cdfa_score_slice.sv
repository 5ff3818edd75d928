module cdfa_score_slice
  import cdfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  valid,
  input  logic [15:0]           count,
  input  logic [15:0]           fl,
  input  logic [15:0]           fh,
  output logic [TOTAL_BITS-1:0] total
);

  localparam int LOW_BITS = 24;
  localparam int HIGH_BITS = TOTAL_BITS - LOW_BITS;

  // difference of the two boundaries
  logic        diff_valid;
  logic [16:0] diff;
  logic [15:0] diff_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= valid;
    end
    diff <= {1'b0, fl} - {1'b0, fh};
    diff_count <= count;
  end

  // cost from the leading one and the table
  logic [3:0] lead;
  logic [3:0] fraction;
  logic [4:0] table_value;
  logic [7:0] cost_next;
  logic [18:0] aligned;

  always_comb begin
    lead = '0;
    for (int i = 1; i < 15; i++) begin
      if (diff[i]) begin
        lead = 4'(i);
      end
    end

    aligned = {diff[14:0], 4'b0000} >> lead;
    fraction = aligned[3:0];

    case (fraction)
      4'd0:    table_value = 5'd0;
      4'd1:    table_value = 5'd1;
      4'd2:    table_value = 5'd3;
      4'd3:    table_value = 5'd4;
      4'd4:    table_value = 5'd5;
      4'd5:    table_value = 5'd6;
      4'd6:    table_value = 5'd7;
      4'd7:    table_value = 5'd8;
      4'd8:    table_value = 5'd9;
      4'd9:    table_value = 5'd10;
      4'd10:   table_value = 5'd11;
      4'd11:   table_value = 5'd12;
      4'd12:   table_value = 5'd13;
      4'd13:   table_value = 5'd14;
      default: table_value = 5'd15;
    endcase

    // a negative difference counts as zero and one of 32768 or more costs
    // nothing, so rows that are not monotone still give a bounded cost
    if (diff[16] || diff[15:0] == '0) begin
      cost_next = 8'd255;
    end else if (diff[15]) begin
      cost_next = 8'd0;
    end else begin
      cost_next = {4'd15 - lead, 4'b0000} - 8'(table_value);
    end
  end

  logic        cost_valid;
  logic [7:0]  cost;
  logic [15:0] cost_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= diff_valid;
    end
    cost <= cost_next;
    cost_count <= diff_count;
  end

  // product
  logic                product_valid;
  logic [LOW_BITS-1:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= cost_valid;
    end
    product <= cost_count * LOW_BITS'(cost);
  end

  // accumulate, with the carry into the high part taken a cycle later
  logic [LOW_BITS-1:0]  low;
  logic                 carry;
  logic [HIGH_BITS-1:0] high;
  logic [LOW_BITS:0]    low_sum;

  assign low_sum = {1'b0, low} + {1'b0, product};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      low <= '0;
      carry <= 1'b0;
      high <= '0;
    end else begin
      if (product_valid) begin
        low <= low_sum[LOW_BITS-1:0];
      end
      carry <= product_valid && low_sum[LOW_BITS];
      high <= high + HIGH_BITS'(carry);
    end
  end

  assign total = {high, low};

endmodule
