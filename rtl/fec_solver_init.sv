// riBM state after the first two iterations, formed straight from the syndromes.
module fec_solver_init (
  input  logic              clk,
  input  logic              start,
  input  logic [255:0]      syndromes,
  output logic [48:0][7:0]  delta,
  output logic [48:0][7:0]  theta,
  output logic [7:0]        gamma,
  output logic [6:0]        k,
  output logic [48:0][7:0]  next_delta,   // state taken when start is asserted
  output logic [48:0][7:0]  next_theta,
  output logic [7:0]        next_gamma,
  output logic [6:0]        next_k
);

  // The closed forms below follow from the riBM recursion with delta(0) = theta(0)
  // = S(x) + x^48. When S0 is nonzero the first iteration swaps and the second
  // cannot, so delta_i(2) = S0 D_{i+2} + S1 D_{i+1}. When S0 is zero the first
  // iteration is a plain shift and delta_i(2) = D_{i+2} + S1 D_i.

  // SYNDROME VECTOR
  logic [50:0][7:0] extended;    // D_i, zero above x^48

  assign extended[31:0] = syndromes;
  assign extended[47:32] = '0;
  assign extended[48] = 8'h01;
  assign extended[50:49] = '0;

  logic first_nonzero;
  logic second_nonzero;

  assign first_nonzero = |extended[0];
  assign second_nonzero = |extended[1];

  // SCALE AND K
  logic [7:0] scale;

  assign scale = first_nonzero ? extended[0] : 8'h01;

  always_comb begin
    if (first_nonzero) begin
      next_gamma = extended[0];
      next_k = 7'd0;
    end else if (second_nonzero) begin
      next_gamma = extended[1];
      next_k = -7'sd2;
    end else begin
      next_gamma = 8'h01;
      next_k = 7'd2;
    end
  end

  // DELTA AND THETA
  for (genvar i = 0; i < 49; i++) begin : g_position
    logic [7:0] paired;
    logic [7:0] shifted_term;
    logic [7:0] paired_term;

    assign paired = first_nonzero ? extended[i+1] : extended[i];

    gf_mul shifted_product (
      .a       (scale),
      .b       (extended[i+2]),
      .product (shifted_term)
    );

    gf_mul paired_product (
      .a       (extended[1]),
      .b       (paired),
      .product (paired_term)
    );

    assign next_delta[i] = shifted_term ^ paired_term;

    always_comb begin
      if (first_nonzero) begin
        next_theta[i] = extended[i+1];
      end else if (second_nonzero) begin
        next_theta[i] = extended[i+2];
      end else begin
        next_theta[i] = extended[i];
      end
    end
  end

  // STATE REGISTER
  always_ff @(posedge clk) begin
    if (start) begin
      delta <= next_delta;
      theta <= next_theta;
      gamma <= next_gamma;
      k <= next_k;
    end
  end

endmodule
