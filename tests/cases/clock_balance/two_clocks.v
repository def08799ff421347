// Two related clock domains with registers that cross both ways, for the clock balance check's tests.
module two_clocks (
  input  wire        clk,
  input  wire        axi_aclk,
  input  wire [15:0] core_in,
  input  wire [15:0] axi_in,
  output reg  [15:0] core_out,
  output reg  [15:0] axi_out
);

  reg [15:0] core_stage [0:3];
  reg [15:0] axi_stage [0:3];
  always @(posedge clk) begin
    core_stage[0] <= core_in ^ axi_stage[3];
    core_out <= core_stage[3];
  end

  always @(posedge axi_aclk) begin
    axi_stage[0] <= axi_in ^ core_stage[3];
    axi_out <= axi_stage[3];
  end

  genvar i;
  for (i = 1; i < 4; i = i + 1) begin : g_stage
    always @(posedge clk) begin
      core_stage[i] <= {core_stage[i-1][14:0], core_stage[i-1][15]} ^ core_stage[i-1];
    end
    always @(posedge axi_aclk) begin
      axi_stage[i] <= {axi_stage[i-1][0], axi_stage[i-1][15:1]} ^ axi_stage[i-1];
    end
  end

endmodule
