// Flip-flop stub of the codeword buffer for unit timing: read data from a falling-edge register.
module fec_buffer (
  input  logic         clk,
  input  logic [7:0]   write_address,
  input  logic [159:0] write_data,
  input  logic [7:0]   read_address,
  output logic [159:0] read_data
);
  logic [159:0] stored;
  logic [7:0]   address;
  always_ff @(posedge clk) begin
    stored <= write_data ^ {20{write_address}};
    address <= read_address;
  end
  always_ff @(negedge clk) begin
    read_data <= stored ^ {20{address}};
  end
endmodule
