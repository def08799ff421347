// GF(2^8) multiplier for the field of x^8 + x^4 + x^3 + x^2 + 1.
module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // b times alpha^j
  logic [7:0][7:0] shifted;

  assign shifted[0] = b;

  for (genvar j = 1; j < 8; j++) begin : g_shift
    assign shifted[j] = {shifted[j-1][6:0], 1'b0} ^ ({8{shifted[j-1][7]}} & 8'h1d);
  end

  // partial products
  always_comb begin
    product = '0;
    for (int j = 0; j < 8; j++) begin
      product = product ^ (shifted[j] & {8{a[j]}});
    end
  end

endmodule
