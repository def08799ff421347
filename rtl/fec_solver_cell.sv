// One riBM processing element running two iterations per clock.
module fec_solver_cell (
  input  logic       clk,
  input  logic       load,                 // start from the initializer state
  input  logic [7:0] init_delta,
  input  logic [7:0] init_theta,
  input  logic [7:0] upper_start_delta,    // next cell, entering the clock
  input  logic [7:0] upper_middle_delta,   // next cell, after the first iteration
  input  logic [7:0] start_gamma,
  input  logic [7:0] start_discrepancy,
  input  logic       first_update,
  input  logic [7:0] middle_gamma,
  input  logic [7:0] middle_discrepancy,
  input  logic       second_update,
  output logic [7:0] start_delta,
  output logic [7:0] middle_delta,
  output logic [7:0] delta
);

  logic [7:0] theta;

  // LOAD SELECT
  logic [7:0] start_theta;

  assign start_delta = load ? init_delta : delta;
  assign start_theta = load ? init_theta : theta;

  // FIRST ITERATION
  logic [7:0] first_shifted;
  logic [7:0] first_corrected;
  logic [7:0] middle_theta;

  gf_mul first_shift_product (
    .a       (start_gamma),
    .b       (upper_start_delta),
    .product (first_shifted)
  );

  gf_mul first_correction_product (
    .a       (start_discrepancy),
    .b       (start_theta),
    .product (first_corrected)
  );

  assign middle_delta = first_shifted ^ first_corrected;
  assign middle_theta = first_update ? upper_start_delta : start_theta;

  // SECOND ITERATION
  logic [7:0] second_shifted;
  logic [7:0] second_corrected;

  gf_mul second_shift_product (
    .a       (upper_middle_delta),
    .b       (middle_gamma),
    .product (second_shifted)
  );

  gf_mul second_correction_product (
    .a       (middle_discrepancy),
    .b       (middle_theta),
    .product (second_corrected)
  );

  always_ff @(posedge clk) begin
    delta <= second_shifted ^ second_corrected;
    theta <= second_update ? upper_middle_delta : middle_theta;
  end

endmodule
