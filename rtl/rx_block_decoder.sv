// Upstream block decoder: descrambler, 64b/66b decoding and block pairing.
module rx_block_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         corrected_valid,
  input  logic [131:0] corrected_blocks,
  input  logic [1:0]   corrected_block_valid,
  input  logic [1:0]   corrected_block_error,
  input  logic [1:0]   corrected_block_first,
  input  logic [1:0]   corrected_block_last,
  input  logic [31:0]  corrected_stamp,
  output logic [127:0] mac_rx_data,
  output logic [15:0]  mac_rx_ctrl,
  output logic         mac_rx_valid,
  output logic [31:0]  decoded_stamp
);

  localparam logic [7:0] IDLE = 8'h07;

  logic [1:0]  present;
  logic [63:0] scrambled0;
  logic [63:0] scrambled1;

  assign present = corrected_block_valid & {2{corrected_valid}};
  assign scrambled0 = corrected_blocks[65:2];
  assign scrambled1 = corrected_blocks[131:68];

  // DESCRAMBLER
  // d[n] = s[n] ^ s[n-39] ^ s[n-58] over the scrambled payload bits of the
  // data blocks in order. The history is not cleared at a burst start because
  // the first block of a burst leaves as an idle block whatever it decodes to.
  logic [57:0]  history;           // last 58 scrambled bits, oldest in bit 0
  logic [57:0]  history1;          // history seen by block 1
  logic [121:0] extended0;
  logic [121:0] extended1;
  logic [63:0]  descrambled0;
  logic [63:0]  descrambled1;

  assign history1 = present[0] ? scrambled0[63:6] : history;
  assign extended0 = {scrambled0, history};
  assign extended1 = {scrambled1, history1};

  for (genvar i = 0; i < 64; i++) begin : g_descramble
    assign descrambled0[i] = extended0[i+58] ^ extended0[i+19] ^ extended0[i];
    assign descrambled1[i] = extended1[i+58] ^ extended1[i+19] ^ extended1[i];
  end

  always_ff @(posedge clk) begin
    if (present[1]) begin
      history <= scrambled1[63:6];
    end else begin
      history <= history1;
    end
  end

  // DECODING
  logic [63:0] lane_data0;
  logic [7:0]  lane_ctrl0;
  logic [63:0] lane_data1;
  logic [7:0]  lane_ctrl1;

  rx_lane_decoder decoder0 (
    .control   (corrected_blocks[0]),
    .payload   (descrambled0),
    .error     (corrected_block_error[0]),
    .first     (corrected_block_first[0]),
    .lane_data (lane_data0),
    .lane_ctrl (lane_ctrl0)
  );

  rx_lane_decoder decoder1 (
    .control   (corrected_blocks[66]),
    .payload   (descrambled1),
    .error     (corrected_block_error[1]),
    .first     (corrected_block_first[1]),
    .lane_data (lane_data1),
    .lane_ctrl (lane_ctrl1)
  );

  // PAIRING
  // A block is {ctrl, data, stamp}. Blocks leave in pairs in arrival order,
  // and a block left over waits in the held register for the next one.
  logic [87:0] block0;
  logic [87:0] block1;
  logic [87:0] held;
  logic        held_valid;
  logic        held_last;

  assign block0 = {lane_ctrl0, lane_data0, corrected_stamp[15:0]};
  assign block1 = {lane_ctrl1, lane_data1, corrected_stamp[31:16]};

  logic [1:0]  count;
  logic [87:0] lead;
  logic        lead_last;
  logic [87:0] partner;
  logic        pair_out;
  logic        hold_lead;

  assign count = held_valid + present[0] + present[1];

  always_comb begin
    if (held_valid) begin
      lead = held;
      lead_last = held_last;
    end else if (present[0]) begin
      lead = block0;
      lead_last = corrected_block_last[0];
    end else begin
      lead = block1;
      lead_last = corrected_block_last[1];
    end
  end

  always_comb begin
    if (count == 2'd1) begin
      partner = {8'hff, {8{IDLE}}, lead[15:0]};
    end else if (held_valid && present[0]) begin
      partner = block0;
    end else begin
      partner = block1;
    end
  end

  assign pair_out = count >= 2'd2 || (count == 2'd1 && lead_last);
  assign hold_lead = count == 2'd1 && !lead_last;

  always_ff @(posedge clk) begin
    if (count == 2'd3) begin
      held <= block1;
      held_last <= corrected_block_last[1];
    end else begin
      held <= lead;
      held_last <= lead_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= count == 2'd3 || hold_lead;
    end
  end

  // MAC RECEIVE REGISTERS
  always_ff @(posedge clk) begin
    mac_rx_data <= {partner[79:16], lead[79:16]};
    mac_rx_ctrl <= {partner[87:80], lead[87:80]};
    decoded_stamp <= {partner[15:0], lead[15:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_rx_valid <= 1'b0;
    end else begin
      mac_rx_valid <= pair_out;
    end
  end

endmodule
