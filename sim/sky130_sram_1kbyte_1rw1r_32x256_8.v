// Simulation model of the 256-word by 32-bit OpenRAM macro, one read-write and one read port.
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;                          // read data after the falling edge, ns
  parameter T_HOLD = 1;                         // old read data held after the rising edge, ns

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;                 // chip select, active low
  input                   web0;                 // write enable, active low
  input [NUM_WMASKS-1:0]  wmask0;
  input [ADDR_WIDTH-1:0]  addr0;
  input [DATA_WIDTH-1:0]  din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;                 // chip select, active low
  input [ADDR_WIDTH-1:0]  addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] write_bits;              // bits that the port 0 write of this cycle changes
  reg [DATA_WIDTH-1:0] read_word1;
  integer              lane;
  integer              word;

  always @(*) begin
    for (lane = 0; lane < NUM_WMASKS; lane = lane + 1) begin
      write_bits[8*lane +: 8] = {8{wmask0_reg[lane]}};
    end
  end

  // PORT 0 INPUT REGISTERS
  // The previous read data stays on dout0 for T_HOLD, then goes unknown
  // until the next read completes, as on the macro.
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // PORT 0 WRITE
  // An unknown chip select, write enable or address spoils what the write
  // could have changed.
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      if (^addr0_reg === 1'bx) begin
        for (word = 0; word < RAM_DEPTH; word = word + 1) begin
          mem[word] <= mem[word] ^ (write_bits & {DATA_WIDTH{1'bx}});
        end
      end else if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
        mem[addr0_reg] <= (mem[addr0_reg] & ~write_bits) | (din0_reg & write_bits);
      end else begin
        mem[addr0_reg] <= mem[addr0_reg] ^ (write_bits & {DATA_WIDTH{1'bx}});
      end
    end
  end

  // PORT 0 READ
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  // PORT 1 INPUT REGISTERS
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // PORT 1 READ
  // A read of the word that port 0 writes in the same cycle returns unknown
  // data in the written bytes, because the macro gives no defined value there.
  always @(negedge clk1) begin
    if (csb1_reg === 1'b0) begin
      read_word1 = mem[addr1_reg];
      if (csb0_reg !== 1'b1 && web0_reg !== 1'b1 && addr0_reg === addr1_reg) begin
        read_word1 = read_word1 ^ (write_bits & {DATA_WIDTH{1'bx}});
      end
      dout1 <= #(DELAY) read_word1;
    end
  end

endmodule
