package cdfa_pkg;

  localparam int ROWS = 768;
  localparam int ROW_BITS = 10;
  localparam int WORD_BITS = 8;
  localparam int HALF_BITS = 128;
  localparam int ROW_DATA_BITS = 256;
  localparam int TOTAL_BITS = 40;

  // row div 3 as a multiply by 683 / 2048, exact for rows below 768
  function automatic logic [WORD_BITS-1:0] row_word(input logic [ROW_BITS-1:0] row);
    logic [19:0] product;
    product = 20'(row) * 20'd683;
    return product[18:11];
  endfunction

  function automatic logic [1:0] row_bank(input logic [ROW_BITS-1:0] row);
    logic [ROW_BITS-1:0] triple;
    triple = ROW_BITS'(row_word(row)) * ROW_BITS'(3);
    return 2'(row - triple);
  endfunction

  // macro index within a store: bank * 2 + (half xor word[0])
  function automatic logic [2:0] row_macro(input logic [ROW_BITS-1:0] row, input logic half);
    logic [WORD_BITS-1:0] word;
    word = row_word(row);
    return {row_bank(row), half ^ word[0]};
  endfunction

endpackage
