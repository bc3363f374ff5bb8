// ============================================================================
// l1p_gf_pkg.sv  GF(2^14) constants and matrix rows for BCH
// ============================================================================

package l1p_gf_pkg;

  // x^14 = x^5 + x^3 + x + 1
  localparam logic [13:0] FIELD_TAIL = 14'h002B;
  localparam logic [14:0] FIELD_POLY = 15'h402B;

  function automatic logic [13:0] times_alpha(input logic [13:0] value);
    return {value[12:0], 1'b0} ^ (value[13] ? FIELD_TAIL : 14'h0000);
  endfunction

  function automatic logic [13:0] divide_alpha(input logic [13:0] value);
    return {1'b0, value[13:1]} ^ (value[0] ? FIELD_POLY[14:1] : 14'h0000);
  endfunction

  // alpha^exponent, negative exponents allowed
  function automatic logic [13:0] alpha_power(input int exponent);
    logic [13:0] value;
    value = 14'd1;
    for (int step = 0; step < exponent; step++) begin
      value = times_alpha(value);
    end
    for (int step = 0; step < -exponent; step++) begin
      value = divide_alpha(value);
    end
    return value;
  endfunction

  // row of the 14x14 matrix that multiplies by a constant
  function automatic logic [13:0] product_row(input logic [13:0] constant, input logic [3:0] bit_index);
    logic [13:0] column;
    logic [13:0] row;
    column = constant;
    for (int col = 0; col < 14; col++) begin
      row[col] = column[bit_index];
      column = times_alpha(column);
    end
    return row;
  endfunction

  // row of the matrix that raises to the power 2^squarings
  function automatic logic [13:0] frobenius_row(input int squarings, input logic [3:0] bit_index);
    logic [13:0] column;
    logic [13:0] row;
    for (int col = 0; col < 14; col++) begin
      column = alpha_power(col << squarings);
      row[col] = column[bit_index];
    end
    return row;
  endfunction

  // row of the matrix that reduces a 27-bit product modulo the field polynomial
  function automatic logic [26:0] reduction_row(input logic [3:0] bit_index);
    logic [13:0] column;
    logic [26:0] row;
    for (int col = 0; col < 27; col++) begin
      column = alpha_power(col);
      row[col] = column[bit_index];
    end
    return row;
  endfunction

endpackage
