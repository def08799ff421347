// 512-word by 32-bit two-port SRAM: port 0 reads and writes, port 1 reads.
module sram_512x32 (
  input  logic        clk,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_byte_mask,
  input  logic [8:0]  p0_address,
  input  logic [31:0] p0_write_data,
  output logic [31:0] p0_read_data,   // valid from the falling edge after the access
  input  logic        p1_enable,
  input  logic [8:0]  p1_address,
  output logic [31:0] p1_read_data    // valid from the falling edge after the access
);

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (p0_byte_mask),
    .addr0  (p0_address),
    .din0   (p0_write_data),
    .dout0  (p0_read_data),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_address),
    .dout1  (p1_read_data)
  );

endmodule
