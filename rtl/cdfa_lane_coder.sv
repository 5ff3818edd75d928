module cdfa_lane_coder #(
  parameter int LOW_BITS = 27
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        op_valid,
  input  logic        op_flush,
  input  logic [3:0]  op_sym,
  input  logic [4:0]  op_nsyms,
  input  logic [15:0] op_fl,
  input  logic [14:0] op_fh,
  input  logic [7:0]  op_tile,

  output logic [2:0]  inflight,
  output logic [1:0]  emit_count,
  output logic [8:0]  emit_value0,
  output logic [8:0]  emit_value1,
  output logic        emit_last,
  output logic [7:0]  emit_tile
);

  // slot stage: everything that does not depend on rng, with the difference recoded
  // into radix-4 digits so that the loop only selects and adds partial products
  logic        c_valid;
  logic [4:0]  c_one;
  logic [4:0]  c_two;
  logic [4:0]  c_neg;
  logic [18:0] c_offset;
  logic        c_corr_up;
  logic        c_corr_down;
  logic        c_low_byte;
  logic        c_low_word;
  logic [9:0]  c_b;
  logic [5:0]  c_q4;
  logic        c_first;
  logic [7:0]  c_tile;

  logic [9:0]  b;
  logic [8:0]  c6;
  logic [3:0]  last_sym;
  logic [3:0]  above;
  logic        symbol;
  logic        whole;
  logic [9:0]  diff;
  logic [10:0] padded;
  logic [4:0]  one;
  logic [4:0]  two;
  logic [4:0]  neg;
  logic [18:0] negation;
  logic [18:0] k2;
  logic        corr_up;
  logic        corr_down;

  assign b = op_fl[15:6];
  assign c6 = op_fh[14:6];
  assign last_sym = 4'(op_nsyms - 5'd1);
  assign above = last_sym - op_sym + 4'd1;
  assign symbol = op_valid & ~op_flush;
  assign diff = b - {1'b0, c6};

  // a difference of 512 adds twice rng instead of a product, and so does a bubble, which codes
  // as the first symbol with c6 = 0 and N = 0 and leaves rng as it is
  assign whole = ~symbol | diff[9];
  assign padded = whole ? 11'd0 : {1'b0, diff[8:0], 1'b0};
  assign corr_up = ~whole & c6[0] & ~b[0];
  assign corr_down = ~whole & ~c6[0] & b[0];

  always_comb begin
    negation = '0;
    for (int i = 0; i < 5; i++) begin
      one[i] = padded[2*i+1] ^ padded[2*i];
      two[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i]) | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
      neg[i] = padded[2*i+2] & ~(padded[2*i+1] & padded[2*i]);
      negation = negation + (19'(neg[i]) << (2 * i));
    end
    if (op_valid & op_flush) begin
      k2 = 19'h10000;
    end else if (~symbol) begin
      k2 = '0;
    end else if (op_sym == 4'd0) begin
      k2 = 19'd0 - {12'd0, last_sym, 3'b000};
    end else begin
      k2 = 19'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= op_valid;
    end
  end

  // a flush sets rng to 32768 through the offset alone; the -1 of a downward correction is
  // folded into the offset, leaving one bit for the loop
  always_ff @(posedge clk) begin
    if (rst) begin
      c_one <= '0;
      c_two <= '0;
      c_neg <= '0;
      c_offset <= 19'h10000;
      c_corr_up <= 1'b0;
      c_corr_down <= 1'b0;
      c_low_byte <= 1'b0;
      c_low_word <= 1'b0;
    end else begin
      c_one <= one;
      c_two <= two;
      c_neg <= neg;
      c_offset <= k2 + negation - 19'(corr_down);
      c_corr_up <= corr_up;
      c_corr_down <= corr_down;
      c_low_byte <= symbol & (op_sym == 4'd0) & ~whole;
      c_low_word <= ~(op_valid & op_flush) & whole;
    end
  end

  always_ff @(posedge clk) begin
    c_first <= (op_sym == 4'd0);
    c_b <= b;
    c_q4 <= {above, 2'b00};
    c_tile <= op_tile;
  end

  logic c_flush;
  logic c_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_flush <= 1'b0;
      c_symbol <= 1'b0;
    end else begin
      c_flush <= op_valid & op_flush;
      c_symbol <= symbol;
    end
  end

  // range loop: partial products, offset, final add, normalization
  logic [15:0] rng;
  logic [7:0]  a;
  logic [18:0] partial [5];
  logic [18:0] low_part;
  logic        correction;
  logic [18:0] sum;
  logic [15:0] raw;
  logic [3:0]  shift;
  logic [15:0] normalized;

  // a normalized rng always has bit 15 set
  assign a = {1'b1, rng[14:8]};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      partial[i] = (c_one[i] ? 19'(a) : 19'd0) | (c_two[i] ? 19'({a, 1'b0}) : 19'd0);
      partial[i] = (partial[i] ^ {19{c_neg[i]}}) << (2 * i);
    end
  end

  // the one-bit correction rides in the free low bit of the rng addend
  assign correction = rng[8] ? c_corr_up : c_corr_down;
  assign low_part = {2'd0, a & {8{c_low_word}}, rng[7:0] & {8{c_low_byte | c_low_word}}, correction};
  assign sum = partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + c_offset + low_part;
  assign raw = sum[16:1];

  // normalize in four steps, each testing the top of the value that the step before left, so
  // that every shift starts before the whole leading-zero count is known
  logic [15:0] by_eight;
  logic [15:0] by_four;
  logic [15:0] by_two;

  assign shift[3] = (raw[15:8] == 8'd0);
  assign by_eight = shift[3] ? {raw[7:0], 8'd0} : raw;
  assign shift[2] = (by_eight[15:12] == 4'd0);
  assign by_four = shift[2] ? {by_eight[11:0], 4'd0} : by_eight;
  assign shift[1] = (by_four[15:14] == 2'd0);
  assign by_two = shift[1] ? {by_four[13:0], 2'd0} : by_four;
  assign shift[0] = ~by_two[15];
  assign normalized = shift[0] ? {by_two[14:0], 1'b0} : by_two;

  // rng takes 32768 from the reset value of the slot stage while rst is held
  always_ff @(posedge clk) begin
    rng <= normalized;
  end

  logic        d_valid;
  logic        d_flush;
  logic [15:0] d_rng;
  logic [9:0]  d_b;
  logic [5:0]  d_q4;
  logic        d_first;
  logic [3:0]  d_shift;
  logic [7:0]  d_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_flush <= 1'b0;
    end else begin
      d_valid <= c_symbol;
      d_flush <= c_flush;
    end
  end

  always_ff @(posedge clk) begin
    d_rng <= rng;
    d_b <= c_b;
    d_q4 <= c_q4;
    d_first <= c_first;
    d_shift <= shift;
    d_tile <= c_tile;
  end

  // low increment
  logic [17:0] upper_product;
  logic [15:0] upper;

  assign upper_product = 18'(d_rng[15:8]) * 18'(d_b);
  assign upper = upper_product[16:1] + 16'(d_q4);

  logic        e_valid;
  logic        e_flush;
  logic [15:0] e_increment;
  logic [3:0]  e_shift;
  logic [7:0]  e_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_flush <= 1'b0;
    end else begin
      e_valid <= d_valid;
      e_flush <= d_flush;
    end
  end

  always_ff @(posedge clk) begin
    e_increment <= d_first ? 16'd0 : d_rng - upper;
    e_shift <= d_shift;
    e_tile <= d_tile;
  end

  // low window, bit counter and emission
  logic [LOW_BITS-1:0] low;
  logic signed [4:0]   cnt;

  logic [LOW_BITS-1:0] low_sum;
  logic signed [5:0]   total;
  logic [3:0]          top;
  logic [3:0]          second;
  logic [LOW_BITS-1:0] top_mask;
  logic [LOW_BITS-1:0] second_mask;
  logic [LOW_BITS-1:0] low_kept;
  logic [LOW_BITS-1:0] low_next;
  logic signed [5:0]   cnt_next;
  logic [1:0]          symbol_count;
  logic [8:0]          symbol_value0;
  logic [8:0]          symbol_value1;

  assign low_sum = low + LOW_BITS'(e_increment);
  assign total = 6'(cnt) + 6'(e_shift);
  // cnt + 16 for cnt in -9 to -1 is the low nibble of cnt
  assign top = cnt[3:0];
  assign second = top - 4'd8;
  assign top_mask = (LOW_BITS'(1) << top) - LOW_BITS'(1);
  assign second_mask = (LOW_BITS'(1) << second) - LOW_BITS'(1);

  always_comb begin
    symbol_value0 = 9'(low_sum >> top);
    symbol_value1 = 9'((low_sum & top_mask) >> second);
    if (total < 0) begin
      symbol_count = 2'd0;
      low_kept = low_sum;
      cnt_next = total;
    end else if (total < 6'sd8) begin
      symbol_count = 2'd1;
      low_kept = low_sum & top_mask;
      cnt_next = total - 6'sd8;
    end else begin
      symbol_count = 2'd2;
      low_kept = low_sum & second_mask;
      cnt_next = total - 6'sd16;
    end
    low_next = low_kept << e_shift;
  end

  // flush at the end of a tile
  logic [LOW_BITS-1:0] rounded;
  logic [3:0]          flush_top;
  logic [LOW_BITS-1:0] flush_mask;
  logic [8:0]          flush_value0;
  logic [8:0]          flush_value1;
  logic [1:0]          flush_count;

  assign rounded = ((low + LOW_BITS'(16'h3FFF)) & ~LOW_BITS'(16'h3FFF)) | LOW_BITS'(16'h4000);
  assign flush_top = cnt[3:0];
  assign flush_mask = (LOW_BITS'(1) << flush_top) - LOW_BITS'(1);
  assign flush_value0 = 9'(rounded >> flush_top);
  assign flush_value1 = 9'((rounded & flush_mask) >> (flush_top - 4'd8));
  assign flush_count = (cnt == -5'sd1) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      cnt <= -5'sd9;
    end else if (e_flush) begin
      low <= '0;
      cnt <= -5'sd9;
    end else if (e_valid) begin
      low <= low_next;
      cnt <= 5'(cnt_next);
    end
  end

  assign emit_count = e_flush ? flush_count : e_valid ? symbol_count : 2'd0;
  assign emit_value0 = e_flush ? flush_value0 : symbol_value0;
  assign emit_value1 = e_flush ? flush_value1 : symbol_value1;
  assign emit_last = e_flush;
  assign emit_tile = e_tile;

  assign inflight = 3'(op_valid) + 3'(c_valid | c_flush) + 3'(d_valid | d_flush) + 3'(e_valid | e_flush);

endmodule
