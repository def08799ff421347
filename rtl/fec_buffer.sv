// Codeword buffer: five 256x32 macros, written on port 0 and read on port 1 every clock.
module fec_buffer (
  input  logic         clk,
  input  logic [7:0]   write_address,
  input  logic [159:0] write_data,
  input  logic [7:0]   read_address,
  output logic [159:0] read_data       // valid from the falling edge after the read
);

  logic [4:0][31:0] unused_read;

  sram_256x32 codeword_buffer_0 (
    .clk           (clk),
    .p0_enable     (1'b1),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (write_address),
    .p0_write_data (write_data[31:0]),
    .p0_read_data  (unused_read[0]),
    .p1_enable     (1'b1),
    .p1_address    (read_address),
    .p1_read_data  (read_data[31:0])
  );

  sram_256x32 codeword_buffer_1 (
    .clk           (clk),
    .p0_enable     (1'b1),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (write_address),
    .p0_write_data (write_data[63:32]),
    .p0_read_data  (unused_read[1]),
    .p1_enable     (1'b1),
    .p1_address    (read_address),
    .p1_read_data  (read_data[63:32])
  );

  sram_256x32 codeword_buffer_2 (
    .clk           (clk),
    .p0_enable     (1'b1),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (write_address),
    .p0_write_data (write_data[95:64]),
    .p0_read_data  (unused_read[2]),
    .p1_enable     (1'b1),
    .p1_address    (read_address),
    .p1_read_data  (read_data[95:64])
  );

  sram_256x32 codeword_buffer_3 (
    .clk           (clk),
    .p0_enable     (1'b1),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (write_address),
    .p0_write_data (write_data[127:96]),
    .p0_read_data  (unused_read[3]),
    .p1_enable     (1'b1),
    .p1_address    (read_address),
    .p1_read_data  (read_data[127:96])
  );

  sram_256x32 codeword_buffer_4 (
    .clk           (clk),
    .p0_enable     (1'b1),
    .p0_write      (1'b1),
    .p0_byte_mask  (4'hf),
    .p0_address    (write_address),
    .p0_write_data (write_data[159:128]),
    .p0_read_data  (unused_read[4]),
    .p1_enable     (1'b1),
    .p1_address    (read_address),
    .p1_read_data  (read_data[159:128])
  );

endmodule
