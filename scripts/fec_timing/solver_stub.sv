// Register stub of the key-equation solver for unit timing.
module fec_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] syndromes,
  output logic         ready,
  output logic         done,
  output logic [135:0] locator,
  output logic [127:0] evaluator,
  output logic [5:0]   locator_degree
);
  logic [3:0] step;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else begin
      step <= start ? 4'd1 : (step == 4'd0 ? 4'd0 : step + 4'd1);
    end
    done <= step == 4'd15;
    ready <= step == 4'd0 || step == 4'd14;
    locator <= locator ^ syndromes[135:0];
    evaluator <= evaluator ^ syndromes[255:128];
    locator_degree <= locator_degree ^ syndromes[5:0] ^ syndromes[250:245];
  end
endmodule
