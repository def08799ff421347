// Register stub of the syndrome unit for the Chien search's timing runs.
module fec_syndrome (
  input  logic         clk,
  input  logic [131:0] next_blocks,
  input  logic [1:0]   next_data_block,
  input  logic [1:0][2:0] next_phase,
  input  logic [1:0][2:0] step,
  input  logic         clear,
  input  logic [1:0]   last_parity,
  output logic         final_valid,
  output logic [255:0] codeword_syndromes
);

  always_ff @(posedge clk) begin
    final_valid <= |last_parity;
    codeword_syndromes <= codeword_syndromes ^ {next_blocks[123:0], next_blocks} ^ {250'd0, next_phase} ^ {250'd0, step} ^ {254'd0, next_data_block} ^ {255'd0, clear};
  end

endmodule
