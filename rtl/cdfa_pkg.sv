package cdfa_pkg;

  localparam int ROWS = 768;
  localparam int ROW_BITS = 10;
  localparam int WORD_BITS = 8;
  localparam int HALF_BITS = 128;
  localparam int ROW_DATA_BITS = 256;
  localparam int TOTAL_BITS = 40;

  // row = 64 a + b = 63 a + (a + b), and 63 a is a multiple of 3, so both the
  // quotient and the remainder come from the 7-bit sum a + b; this keeps the
  // mapping to one short add and a small table instead of a constant multiply
  function automatic logic [6:0] row_digit_sum(input logic [ROW_BITS-1:0] row);
    return 7'(row[9:6]) + 7'(row[5:0]);
  endfunction

  function automatic logic [WORD_BITS-1:0] row_word(input logic [ROW_BITS-1:0] row);
    logic [6:0] sum;
    logic [WORD_BITS-1:0] high;
    sum = row_digit_sum(row);
    high = WORD_BITS'(row[9:6]) * WORD_BITS'(21);
    return high + WORD_BITS'(sum / 7'd3);
  endfunction

  function automatic logic [1:0] row_bank(input logic [ROW_BITS-1:0] row);
    logic [6:0] sum;
    sum = row_digit_sum(row);
    return 2'(sum % 7'd3);
  endfunction

  // macro index within a store: bank * 2 + (half xor word[0])
  function automatic logic [2:0] row_macro(input logic [ROW_BITS-1:0] row, input logic half);
    logic [WORD_BITS-1:0] word;
    word = row_word(row);
    return {row_bank(row), half ^ word[0]};
  endfunction

endpackage
