// Local time in 16 ns quanta, four quanta for every five clocks.
module local_time (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] local_time
);

  logic [2:0] phase;

  always_ff @(posedge clk) begin
    // Starting at phase 4 holds the time at 0 through the first cycle after
    // the reset ends, so that it matches the first cycle the ports accept.
    if (!rst_n) begin
      phase <= 3'd4;
      local_time <= 32'd0;
    end else begin
      if (phase == 3'd4) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
        local_time <= local_time + 32'd1;
      end
    end
  end

endmodule
