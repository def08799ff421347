// GF(2^8) constants and table builders for the RS(255,223) decoder.
package gf_pkg;

  localparam logic [8:0] PRIMITIVE = 9'h11d;

  // FIELD ARITHMETIC
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    times_alpha = {value[6:0], 1'b0} ^ (value[7] ? PRIMITIVE[7:0] : 8'h00);
  endfunction

  function automatic logic [254:0][7:0] build_powers();
    logic [254:0][7:0] table_value;
    table_value[0] = 8'h01;
    for (int exponent = 1; exponent < 255; exponent++) begin
      table_value[exponent] = times_alpha(table_value[exponent-1]);
    end
    return table_value;
  endfunction

  localparam logic [254:0][7:0] POWERS = build_powers();

  function automatic logic [7:0] alpha_power(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    alpha_power = POWERS[reduced];
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    logic [7:0] product;
    shifted = b;
    product = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (a[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    multiply = product;
  endfunction

  // Bit matrix of a constant multiplier: column b is alpha^exponent * x^b.
  function automatic logic [7:0][7:0] multiplier_columns(input int exponent);
    logic [7:0][7:0] columns;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      columns[bit_index] = alpha_power(exponent + bit_index);
    end
    multiplier_columns = columns;
  endfunction

  function automatic logic [7:0] constant_multiply(input logic [7:0] value, input int exponent);
    logic [7:0][7:0] columns;
    logic [7:0] product;
    columns = multiplier_columns(exponent);
    product = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ (columns[bit_index] & {8{value[bit_index]}});
    end
    constant_multiply = product;
  endfunction

  // CODEWORD GEOMETRY
  // Leading zero bytes of a codeword with the given number of data blocks.
  function automatic int leading_zeros(input int data_blocks);
    leading_zeros = (65 * (27 - data_blocks)) / 8;
  endfunction

  // Message bytes that carry data bits.
  function automatic int data_bytes(input int data_blocks);
    data_bytes = (65 * data_blocks + 7) / 8;
  endfunction

  // Chien windows needed to reach position 0.
  function automatic int window_count(input int data_blocks);
    window_count = (255 - leading_zeros(data_blocks) + 16) / 17;
  endfunction

  // TABLES
  // Offset of locator coefficient j for a codeword with the given number of
  // data blocks, so that the Chien search starts at the first sent position.
  // Each offset is kept as the eight columns of its multiplier.
  function automatic logic [31:0][16:1][7:0][7:0] build_locator_columns();
    logic [31:0][16:1][7:0][7:0] table_value;
    table_value = '0;
    for (int blocks = 1; blocks < 28; blocks++) begin
      for (int j = 1; j < 17; j++) begin
        table_value[blocks][j] = multiplier_columns(j * (leading_zeros(blocks) + 1));
      end
    end
    return table_value;
  endfunction

  function automatic logic [255:0][7:0] build_inverse();
    logic [255:0][7:0] table_value;
    table_value[0] = 8'h00;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[alpha_power(exponent)] = alpha_power(255 - exponent);
    end
    build_inverse = table_value;
  endfunction

endpackage
