// Clock gate for one unit, open in scan shift and while its domain is in reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate also opens during reset so that gated control state sees the
  // synchronous reset at power-on and between bursts.
  logic open;

  assign open = enable | ~reset_n;

  sky130_fd_sc_hd__sdlclkp_1 latch_gate (
    .CLK  (clk),
    .GATE (open),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
