// Error-evaluation unit: the error value at one root in two clocks.
module fec_evaluator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue,
  input  logic [4:0]       lane,
  input  logic [7:0]       odd_sum,          // odd part of the locator at the root
  input  logic [15:0][7:0] window_evaluator, // evaluator terms of the root's window
  input  logic [3:0]       slot,             // age of the window when the value lands
  output logic             error_valid,
  output logic [4:0]       error_lane,
  output logic [3:0]       error_slot,
  output logic [7:0]       error_value
);

  import gf_pkg::*;

  // LANE FACTORS alpha^((i+32)*l)
  function automatic logic [31:0][15:0][7:0] build_lane_factors();
    logic [31:0][15:0][7:0] table_value;
    table_value = '0;
    for (int l = 0; l < 17; l++) begin
      for (int i = 0; i < 16; i++) begin
        table_value[l][i] = alpha_power((i + 32) * l);
      end
    end
    return table_value;
  endfunction

  localparam logic [31:0][15:0][7:0] LANE_FACTOR = build_lane_factors();
  localparam logic [255:0][7:0] INVERSE = build_inverse();

  // FIRST CLOCK: evaluator at the root and inverse of the odd part
  logic [15:0][7:0] term;
  logic [7:0]       evaluator_sum;

  for (genvar i = 0; i < 16; i++) begin : g_term
    gf_mul lane_product (
      .a       (window_evaluator[i]),
      .b       (LANE_FACTOR[lane][i]),
      .product (term[i])
    );
  end

  always_comb begin
    evaluator_sum = 8'h00;
    for (int i = 0; i < 16; i++) begin
      evaluator_sum = evaluator_sum ^ term[i];
    end
  end

  logic [7:0] numerator;
  logic [7:0] denominator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      numerator <= evaluator_sum;
      denominator <= INVERSE[odd_sum];
      error_lane <= lane;
      error_slot <= slot;
    end
  end

  // SECOND CLOCK: the product lands in the corrector
  gf_mul value_product (
    .a       (numerator),
    .b       (denominator),
    .product (error_value)
  );

endmodule
