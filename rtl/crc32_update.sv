// IEEE 802.3 CRC-32 register update over a whole number of bytes.
module crc32_update #(
  parameter int BYTES = 16
) (
  input  logic [31:0]        state,
  input  logic [8*BYTES-1:0] data,        // byte 0 in bits 7 to 0, processed first
  output logic [31:0]        next_state
);

  localparam int WIDTH = 8 * BYTES + 32;

  // Reflected form, each byte from bit 0 up, as sent on the line
  function automatic logic [31:0] serial(input logic [WIDTH-1:0] inputs);
    logic [31:0] crc;
    logic        feedback;
    crc = inputs[31:0];
    for (int i = 0; i < 8 * BYTES; i++) begin
      feedback = crc[0] ^ inputs[32+i];
      crc = {1'b0, crc[31:1]} ^ ({32{feedback}} & 32'hedb8_8320);
    end
    return crc;
  endfunction

  // The update is linear, so each result bit is the XOR of the inputs whose
  // unit vector sets it. Flat XOR trees keep the depth at log2 of the taps.
  function automatic logic [WIDTH-1:0] taps(input int position);
    logic [31:0] column;
    for (int i = 0; i < WIDTH; i++) begin
      column = serial(WIDTH'(1) << i);
      taps[i] = column[position];
    end
  endfunction

  logic [WIDTH-1:0] inputs;

  assign inputs = {data, state};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [WIDTH-1:0] TAPS = taps(j);

    assign next_state[j] = ^(inputs & TAPS);
  end

endmodule
