// Key-equation solver of the RS(255,223) decoder, a 49-cell riBM array.
module fec_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] syndromes,       // S_i in [8i+7:8i]
  output logic         ready,
  output logic         done,
  output logic [135:0] locator,         // lambda_i in [8i+7:8i]
  output logic [127:0] evaluator,       // omega_i in [8i+7:8i]
  output logic [5:0]   locator_degree
);

  // The outputs are riBM's own after iteration 32, not normalized:
  // lambda_i = delta_{16+i} and omega_i = delta_i. Lambda and Omega carry the
  // same nonzero factor, and lambda_0 is generally not 1. Omega is the
  // high-order evaluator, so with syndromes from alpha^0 the error value at
  // r_p, for X = alpha^p and Lambda_odd(x) the odd terms of Lambda, is
  //   e_p = X^-32 Omega(X^-1) / Lambda_odd(X^-1)
  // which equals X^-31 Omega(X^-1) / Lambda'(X^-1).

  // SEQUENCING
  logic [3:0] step;      // clock of the codeword in the array, 0 when idle
  logic [3:0] next_step;
  logic       next_load; // array takes the initializer state at this edge

  always_comb begin
    if (start) begin
      next_step = 4'd1;
    end else if (step == 4'd0 || step == 4'd15) begin
      next_step = 4'd0;
    end else begin
      next_step = step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
      done <= 1'b0;
      ready <= 1'b1;
    end else begin
      step <= next_step;
      done <= step == 4'd15;
      ready <= next_step == 4'd0 || next_step == 4'd15;
    end
  end

  // INITIALIZER
  logic [48:0][7:0] init_delta;
  logic [48:0][7:0] init_theta;
  logic [7:0]       init_gamma;
  logic [6:0]       init_k;
  logic [48:0][7:0] init_next_delta;
  logic [48:0][7:0] init_next_theta;
  logic [7:0]       init_next_gamma;
  logic [6:0]       init_next_k;

  fec_solver_init initializer (
    .clk        (clk),
    .start      (start),
    .syndromes  (syndromes),
    .delta      (init_delta),
    .theta      (init_theta),
    .gamma      (init_gamma),
    .k          (init_k),
    .next_delta (init_next_delta),
    .next_theta (init_next_theta),
    .next_gamma (init_next_gamma),
    .next_k     (init_next_k)
  );

  // The array registers take the initializer state at every edge after
  // which the array is not iterating, and during reset. The select is
  // decided a clock ahead, so it sits on no path from the array back to
  // itself. The initializer holds still between codewords, so the array
  // stops toggling, but the outputs change in the clock after done.
  assign next_load = !rst_n || next_step < 4'd2;

  // DISCREPANCY AND LENGTH
  logic [7:0] start_gamma;
  logic [6:0] start_k;   // riBM k = r - 2L, two's complement
  logic [7:0] start_discrepancy;
  logic       first_update;
  logic [7:0] middle_gamma;
  logic [6:0] middle_k;
  logic [7:0] middle_discrepancy;
  logic       second_update;
  logic [7:0] next_gamma;
  logic [6:0] next_k;

  assign first_update = |start_discrepancy && !start_k[6];
  assign middle_gamma = first_update ? start_discrepancy : start_gamma;
  assign middle_k = first_update ? ~start_k : start_k + 7'd1;

  assign second_update = |middle_discrepancy && !middle_k[6];
  assign next_gamma = second_update ? middle_discrepancy : middle_gamma;
  assign next_k = second_update ? ~middle_k : middle_k + 7'd1;

  // Start is tested ahead of the load select, and not merged with it into
  // one select of the initializer's next state. A shared select would keep
  // synthesis from turning the initializer into enable flops and from
  // removing its constant bits.
  always_ff @(posedge clk) begin
    if (start) begin
      start_gamma <= init_next_gamma;
      start_k <= init_next_k;
    end else if (next_load) begin
      start_gamma <= init_gamma;
      start_k <= init_k;
    end else begin
      start_gamma <= next_gamma;
      start_k <= next_k;
    end
  end

  // L = 16 - k / 2, with k even after iteration 32
  always_ff @(posedge clk) begin
    locator_degree <= 6'd16 - next_k[6:1];
  end

  // CELL ARRAY
  logic [49:0][7:0] start_delta;    // entry 49 is the zero above the array
  logic [49:0][7:0] middle_delta;
  logic [48:0][7:0] delta;

  assign start_delta[49] = '0;
  assign middle_delta[49] = '0;
  assign start_discrepancy = start_delta[0];
  assign middle_discrepancy = middle_delta[0];

  for (genvar i = 0; i < 49; i++) begin : g_cell
    fec_solver_cell element (
      .clk                (clk),
      .start              (start),
      .next_load          (next_load),
      .init_delta         (init_delta[i]),
      .init_theta         (init_theta[i]),
      .init_next_delta    (init_next_delta[i]),
      .init_next_theta    (init_next_theta[i]),
      .upper_start_delta  (start_delta[i+1]),
      .upper_middle_delta (middle_delta[i+1]),
      .start_gamma        (start_gamma),
      .start_discrepancy  (start_discrepancy),
      .first_update       (first_update),
      .middle_gamma       (middle_gamma),
      .middle_discrepancy (middle_discrepancy),
      .second_update      (second_update),
      .start_delta        (start_delta[i]),
      .middle_delta       (middle_delta[i]),
      .delta              (delta[i])
    );
  end

  // OUTPUTS
  assign locator = delta[32:16];
  assign evaluator = delta[15:0];

endmodule
