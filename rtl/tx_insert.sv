// Downstream insertion mux with departure timestamps and LLID preamble insertion.
module tx_insert (
  input  logic         clk,
  input  logic         rst_n,

  // MAC TRANSMIT
  input  logic [127:0] mac_tx_data,
  input  logic [15:0]  mac_tx_ctrl,
  input  logic         mac_tx_valid,
  input  logic [15:0]  mac_tx_llid,
  output logic         mac_tx_ready,

  // DOWNSTREAM ENCODER
  output logic [127:0] denc_data,
  output logic [15:0]  denc_ctrl,

  // TIME
  input  logic [31:0]  local_time,
  input  logic [31:0]  timestamp_adjust,

  // GATE BUILDER
  input  logic         gate_valid,
  input  logic [8:0]   gate_llid,            // 256 for the broadcast LLID 7FFEh
  input  logic [47:0]  gate_source,
  input  logic [7:0]   gate_flags,
  input  logic [31:0]  gate_first_start,
  input  logic [15:0]  gate_first_length,
  input  logic [31:0]  gate_second_start,
  input  logic [15:0]  gate_second_length,
  output logic         gate_taking,
  output logic         gate_sent,

  // EVENTS
  output logic         event_gate
);

  localparam logic [127:0] IDLE_DATA = {16{8'h07}};

  // FRAME DELIMITERS ON THE INPUT
  // Only this small decision is taken from the ports unregistered, because
  // mac_tx_ready must fall in the cycle after the boundary word.
  logic taken;
  logic start_word;
  logic [15:0] terminate_lane;
  logic terminate_word;

  assign taken = mac_tx_valid & mac_tx_ready;
  assign start_word = mac_tx_ctrl[0] & (mac_tx_data[7:0] == 8'hFB);

  for (genvar i = 0; i < 16; i++) begin : g_terminate
    assign terminate_lane[i] = mac_tx_ctrl[i] & (mac_tx_data[8*i +: 8] == 8'hFD);
  end

  assign terminate_word = |terminate_lane;

  // FRAME TRACKING
  logic in_frame;
  logic boundary;

  // A cycle with no word taken outside a frame is also a boundary, so that a
  // GATE is not held back while the MAC sends nothing.
  assign boundary = (taken & terminate_word) | (~in_frame & ~(taken & start_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (taken & terminate_word) begin
      in_frame <= 1'b0;
    end else if (taken & start_word) begin
      in_frame <= 1'b1;
    end
  end

  // GATE SEQUENCE
  // Step 1 follows the boundary word. Step 2 loads an idle word and steps 3
  // to 7 the five GATE words. When the next GATE is offered at step 7 and its
  // LLID still lies ahead in this boundary's round, step 2 follows again, so
  // each GATE leaves behind its own idle word. mac_tx_ready stays low until
  // the last GATE's step 7.
  logic [2:0] send_step;
  logic       send_start;
  logic       send_more;
  logic [8:0] round_first;        // LLID of the first GATE at this boundary
  logic [8:0] round_last;         // LLID of the GATE being sent
  logic       round_ahead;

  assign send_start = gate_valid & (send_step == 3'd0) & boundary & rst_n;
  assign gate_taking = send_step >= 3'd2 && send_step <= 3'd5;
  assign gate_sent = send_step == 3'd5;

  // The round ends where it began, so no LLID is served twice at one boundary.
  always_comb begin
    if (round_last < round_first) begin
      round_ahead = gate_llid > round_last && gate_llid < round_first;
    end else begin
      round_ahead = gate_llid > round_last || gate_llid < round_first;
    end
  end

  assign send_more = gate_valid & round_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_step <= 3'd0;
      mac_tx_ready <= 1'b0;
      event_gate <= 1'b0;
    end else begin
      if (send_start) begin
        send_step <= 3'd1;
      end else if (send_step == 3'd7) begin
        send_step <= send_more ? 3'd2 : 3'd0;
      end else if (send_step != 3'd0) begin
        send_step <= send_step + 3'd1;
      end
      mac_tx_ready <= ~send_start & (send_step == 3'd0 || (send_step == 3'd7 && !send_more));
      event_gate <= send_step == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      round_first <= gate_llid;
    end
    if (send_step == 3'd2) begin
      round_last <= gate_llid;
    end
  end

  // INPUT REGISTERS
  logic         word_taken;
  logic         word_start;
  logic [127:0] word_data;
  logic [15:0]  word_ctrl;
  logic [15:0]  word_llid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= taken;
    end
  end

  always_ff @(posedge clk) begin
    word_start <= start_word;
    word_data <= mac_tx_data;
    word_ctrl <= mac_tx_ctrl;
    word_llid <= mac_tx_llid;
  end

  // MAC FRAME PREAMBLE
  logic [7:0]   mac_preamble_crc;
  logic [127:0] mac_data;
  logic [15:0]  mac_ctrl;

  preamble_crc8 mac_preamble (
    .bytes ({word_llid[7:0], word_llid[15:8], 24'h55_55_D5}),
    .crc   (mac_preamble_crc)
  );

  always_comb begin
    mac_data = word_data;
    mac_ctrl = word_ctrl;
    if (word_start) begin
      mac_data[63:8] = {mac_preamble_crc, word_llid[7:0], word_llid[15:8], 32'h55_55_D5_55};
      mac_ctrl[7:1] = 7'h00;
    end
  end

  // LOCAL TIME AHEAD
  // The local time holds for one cycle in five. A cycle whose bit 0 equals the
  // previous one follows the hold, which keeps this copy of the phase in step
  // with the local time counter. The sum is split into halves over two stages
  // to keep each carry chain at 16 bits, so the advance counts the increments
  // at the three cycle ends after the cycle that samples the local time.
  logic        previous_time_bit;
  logic [2:0]  phase_count;
  logic [2:0]  phase;
  logic [2:0]  next_phase;
  logic [1:0]  advance;
  logic [16:0] low_sum;
  logic [15:0] high_sum;
  logic [31:0] departure_time;     // local time of the next cycle, plus adjust

  assign phase = (local_time[0] == previous_time_bit) ? 3'd0 : phase_count;
  assign next_phase = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_time_bit <= 1'b0;
      phase_count <= 3'd1;
      advance <= 2'd3;
    end else begin
      previous_time_bit <= local_time[0];
      phase_count <= next_phase;
      advance <= (next_phase >= 3'd2) ? 2'd2 : 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, local_time[15:0]} + {1'b0, timestamp_adjust[15:0]} + {15'h0000, advance};
    high_sum <= local_time[31:16] + timestamp_adjust[31:16];
    departure_time <= {high_sum + {15'h0000, low_sum[16]}, low_sum[15:0]};
  end

  // GATE WORDS
  logic [31:0]  frame_check;        // CRC register over the words sent so far
  logic [15:0]  gate_preamble_llid;
  logic [7:0]   gate_preamble_crc;
  logic [639:0] gate_lanes;
  logic [79:0]  gate_lane_ctrl;

  assign gate_preamble_llid = gate_llid[8] ? 16'h7FFE : {8'h00, gate_llid[7:0]};

  preamble_crc8 gate_preamble (
    .bytes ({gate_preamble_llid[7:0], gate_preamble_llid[15:8], 24'h55_55_D5}),
    .crc   (gate_preamble_crc)
  );

  assign gate_lanes[63:0] = {gate_preamble_crc, gate_preamble_llid[7:0], gate_preamble_llid[15:8], 32'h55_55_D5_55, 8'hFB};
  assign gate_lanes[111:64] = 48'h01_00_00_C2_80_01;
  assign gate_lanes[159:112] = {gate_source[7:0], gate_source[15:8], gate_source[23:16], gate_source[31:24], gate_source[39:32], gate_source[47:40]};
  assign gate_lanes[191:160] = 32'h02_00_08_88;
  assign gate_lanes[223:192] = {departure_time[7:0], departure_time[15:8], departure_time[23:16], departure_time[31:24]};
  assign gate_lanes[231:224] = gate_flags;
  assign gate_lanes[279:232] = {gate_first_length[7:0], gate_first_length[15:8], gate_first_start[7:0], gate_first_start[15:8], gate_first_start[23:16], gate_first_start[31:24]};
  assign gate_lanes[327:280] = {gate_second_length[7:0], gate_second_length[15:8], gate_second_start[7:0], gate_second_start[15:8], gate_second_start[23:16], gate_second_start[31:24]};
  assign gate_lanes[543:328] = '0;
  assign gate_lanes[575:544] = ~frame_check;
  assign gate_lanes[639:576] = {{7{8'h07}}, 8'hFD};

  assign gate_lane_ctrl = {8'hFF, 64'h0, 8'h01};

  // FRAME CHECK SEQUENCE
  // The CRC follows the words as they leave. Word 0 holds frame bytes 0 to 7,
  // word 1 bytes 8 to 23 with the timestamp, and word 2 bytes 24 to 39, after
  // which the frame is zero up to byte 59, so word 2's step also runs the CRC
  // over those 20 zero bytes.
  logic [31:0] check_after_word0;
  logic [31:0] check_after_word1;
  logic [31:0] check_after_word2;

  crc32_update #(
    .BYTES (8)
  ) check_word0 (
    .state      (32'hFFFF_FFFF),
    .data       (gate_lanes[127:64]),
    .next_state (check_after_word0)
  );

  crc32_update #(
    .BYTES (16)
  ) check_word1 (
    .state      (frame_check),
    .data       (gate_lanes[255:128]),
    .next_state (check_after_word1)
  );

  crc32_update #(
    .BYTES (36)
  ) check_word2 (
    .state      (frame_check),
    .data       ({160'h0, gate_lanes[383:256]}),
    .next_state (check_after_word2)
  );

  always_ff @(posedge clk) begin
    case (send_step)
      3'd3: frame_check <= check_after_word0;
      3'd4: frame_check <= check_after_word1;
      3'd5: frame_check <= check_after_word2;
      default: frame_check <= frame_check;
    endcase
  end

  // OUTPUT REGISTERS
  logic [2:0]   gate_word;
  logic [127:0] next_data;
  logic [15:0]  next_ctrl;

  assign gate_word = send_step - 3'd3;

  // The idle word is forced while rst_n is low, so denc_data is idle from the
  // first reset edge on.
  always_comb begin
    next_data = IDLE_DATA;
    next_ctrl = 16'hFFFF;
    if (rst_n & word_taken) begin
      next_data = mac_data;
      next_ctrl = mac_ctrl;
    end else if (rst_n & (send_step >= 3'd3)) begin
      next_data = gate_lanes[128*gate_word +: 128];
      next_ctrl = gate_lane_ctrl[16*gate_word +: 16];
    end
  end

  always_ff @(posedge clk) begin
    denc_data <= next_data;
    denc_ctrl <= next_ctrl;
  end

endmodule
