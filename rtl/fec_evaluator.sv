// Error-evaluation unit: the error value at one root in two clocks.
module fec_evaluator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,
  input  logic [4:0] lane,
  input  logic [7:0] numerator,    // evaluator at the root
  input  logic [7:0] odd_sum,      // odd part of the locator at the root
  input  logic [3:0] slot,         // age of the window when the value lands
  output logic       error_valid,
  output logic [4:0] error_lane,
  output logic [3:0] error_slot,
  output logic [7:0] error_value
);

  import gf_pkg::*;

  localparam logic [255:0][7:0] INVERSE = build_inverse();

  // FIRST CLOCK: sums of the issued root
  logic [7:0] held_numerator;
  logic [7:0] held_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      held_numerator <= numerator;
      held_odd <= odd_sum;
      error_lane <= lane;
      error_slot <= slot;
    end
  end

  // SECOND CLOCK: quotient into the corrector
  // The inverse comes last, so it only gates the shifted copies of the
  // numerator that are formed from the register. The table is read as a sum
  // of decoded terms rather than by index, because synthesis turns an indexed
  // constant table into a ROM and moves the register to its output, which put
  // the table behind the root picks in the issue clock.
  logic [7:0] inverse;

  always_comb begin
    inverse = 8'h00;
    for (int value = 1; value < 256; value++) begin
      inverse = inverse | (INVERSE[value] & {8{held_odd == 8'(value)}});
    end
  end

  assign error_value = multiply(inverse, held_numerator);

endmodule
