// One riBM processing element running two iterations per clock.
module fec_solver_cell (
  input  logic       clk,
  input  logic       start,                // take the initializer's next state
  input  logic       next_load,            // take the initializer state at this edge
  input  logic [7:0] init_delta,
  input  logic [7:0] init_theta,
  input  logic [7:0] init_next_delta,
  input  logic [7:0] init_next_theta,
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

  logic [7:0] start_theta;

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

  // STATE REGISTERS
  logic [7:0] next_delta;
  logic [7:0] load_theta;
  logic [7:0] updated_theta;
  logic [7:0] kept_theta;

  assign next_delta = second_shifted ^ second_corrected;

  // Both theta candidates take the load select first, so the late second
  // update passes a single mux.
  assign load_theta = start ? init_next_theta : init_theta;
  assign updated_theta = next_load ? load_theta : upper_middle_delta;
  assign kept_theta = next_load ? load_theta : middle_theta;

  always_ff @(posedge clk) begin
    if (start) begin
      start_delta <= init_next_delta;
    end else if (next_load) begin
      start_delta <= init_delta;
    end else begin
      start_delta <= next_delta;
    end
    start_theta <= second_update ? updated_theta : kept_theta;
    delta <= next_delta;
  end

endmodule
