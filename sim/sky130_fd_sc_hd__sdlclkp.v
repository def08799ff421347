// Two-state model of the kit's integrated clock gate, for Verilator.
`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable;                                   // latch, open while CLK is low

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));

endmodule
