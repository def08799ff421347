// MPCP receive: REPORT and REGISTER_REQ parsing, frame checks and round-trip time.
module mpcp_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] mac_rx_data,
  input  logic [15:0]  mac_rx_ctrl,
  input  logic         mac_rx_valid,
  input  logic [31:0]  decoded_stamp,
  output logic         report_valid,
  output logic [15:0]  report_llid,
  output logic         report_register,
  output logic [7:0]   report_bitmap,
  output logic [127:0] report_queue,
  output logic [15:0]  report_rtt,
  output logic         rtt_write_valid,
  output logic [7:0]   rtt_write_llid,
  output logic [15:0]  rtt_write_rtt,
  output logic         event_frame_discarded
);

  localparam logic [7:0] START = 8'hfb;
  localparam logic [7:0] TERMINATE = 8'hfd;
  localparam logic [7:0] ERROR = 8'hfe;
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb_20e3;   // register after a good FCS

  // WORD WINDOW
  // Lanes 0 to 15 hold the previous valid word and 16 to 31 the current one,
  // each lane as {ctrl, data}. Words without mac_rx_valid are skipped.
  logic [127:0] previous_data;
  logic [15:0]  previous_ctrl;
  logic [8:0]   lanes [0:31];

  always_ff @(posedge clk) begin
    if (mac_rx_valid) begin
      previous_data <= mac_rx_data;
      previous_ctrl <= mac_rx_ctrl;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_lanes
    assign lanes[i] = {previous_ctrl[i], previous_data[8*i +: 8]};
    assign lanes[16+i] = {mac_rx_ctrl[i], mac_rx_data[8*i +: 8]};
  end

  // START DETECTION
  // A start sits in lane 0 or 4 of a block, so in quarter 0 to 3 of the word
  logic [3:0] starts;
  logic       start_found;
  logic [1:0] start_quarter;

  for (genvar q = 0; q < 4; q++) begin : g_start
    assign starts[q] = mac_rx_valid && lanes[16+4*q] == {1'b1, START};
  end

  assign start_found = |starts;

  always_comb begin
    start_quarter = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (starts[q]) begin
        start_quarter = 2'(q);
      end
    end
  end

  // FRAME PROGRESS
  // step counts valid words from the start word. The preamble is complete in
  // step 1, and the 16-byte chunk j of the MAC frame in step delay + j, where
  // delay is 2 for a start in block 1 so that the terminate after byte 63
  // still falls inside the window.
  logic [2:0]  step;
  logic [1:0]  quarter;
  logic [15:0] start_stamp;
  logic [2:0]  delay;
  logic [2:0]  chunk_step;
  logic        chunk_now;
  logic        preamble_now;

  assign delay = quarter[1] ? 3'd2 : 3'd1;
  assign chunk_step = step - delay;
  assign chunk_now = mac_rx_valid && step != 3'd0 && step >= delay && chunk_step <= 3'd3;
  assign preamble_now = mac_rx_valid && step == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (mac_rx_valid) begin
      if (start_found) begin
        step <= 3'd1;
      end else if (step != 3'd0 && chunk_step != 3'd3) begin
        step <= step + 3'd1;
      end else begin
        step <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_found) begin
      quarter <= start_quarter;
      if (start_quarter[1]) begin
        start_stamp <= decoded_stamp[31:16];
      end else begin
        start_stamp <= decoded_stamp[15:0];
      end
    end
  end

  // PREAMBLE
  logic [8:0]  preamble [1:7];
  logic [39:0] crc8_bytes;
  logic [7:0]  crc8;
  logic        preamble_error;
  logic        preamble_other;

  for (genvar i = 1; i < 8; i++) begin : g_preamble
    always_comb begin
      case (quarter)
        2'd0: preamble[i] = lanes[i];
        2'd1: preamble[i] = lanes[4+i];
        2'd2: preamble[i] = lanes[8+i];
        default: preamble[i] = lanes[12+i];
      endcase
    end
  end

  assign crc8_bytes = {preamble[6][7:0], preamble[5][7:0], preamble[4][7:0], preamble[3][7:0], preamble[2][7:0]};

  preamble_crc8 preamble_check (
    .bytes (crc8_bytes),
    .crc   (crc8)
  );

  always_comb begin
    preamble_error = 1'b0;
    preamble_other = 1'b0;
    for (int i = 1; i < 8; i++) begin
      if (preamble[i] == {1'b1, ERROR}) begin
        preamble_error = 1'b1;
      end else if (preamble[i][8]) begin
        preamble_other = 1'b1;
      end
    end
  end

  logic [15:0] preamble_llid;
  logic        preamble_crc_ok;
  logic        preamble_has_error;
  logic        preamble_has_other;
  logic [15:0] preamble_stamp;

  always_ff @(posedge clk) begin
    if (preamble_now) begin
      preamble_llid <= {preamble[5][7:0], preamble[6][7:0]};
      preamble_crc_ok <= crc8 == preamble[7][7:0];
      preamble_has_error <= preamble_error;
      preamble_has_other <= preamble_other;
      preamble_stamp <= start_stamp;
    end
  end

  // CHUNK REGISTER
  logic [8:0]   chunk_lanes [0:16];   // lane 16 is the byte after the chunk
  logic [127:0] chunk_data;
  logic [15:0]  chunk_ctrl;
  logic [8:0]   chunk_next;
  logic         chunk_valid;
  logic [1:0]   chunk_number;

  for (genvar i = 0; i < 17; i++) begin : g_chunk
    always_comb begin
      case (quarter)
        2'd0: chunk_lanes[i] = lanes[8+i];
        2'd1: chunk_lanes[i] = lanes[12+i];
        2'd2: chunk_lanes[i] = lanes[i];
        default: chunk_lanes[i] = lanes[4+i];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_now) begin
      for (int i = 0; i < 16; i++) begin
        chunk_data[8*i +: 8] <= chunk_lanes[i][7:0];
        chunk_ctrl[i] <= chunk_lanes[i][8];
      end
      chunk_next <= chunk_lanes[16];
      chunk_number <= chunk_step[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= chunk_now;
    end
  end

  // FRAME CHECKS
  logic [31:0] crc_state;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic        chunk_error;
  logic        chunk_other;
  logic        end_error;
  logic        end_other;

  assign crc_start = chunk_number == 2'd0 ? 32'hffff_ffff : crc_state;

  crc32_update #(
    .BYTES (16)
  ) fcs_check (
    .state      (crc_start),
    .data       (chunk_data),
    .next_state (crc_next)
  );

  always_comb begin
    chunk_error = 1'b0;
    chunk_other = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (chunk_ctrl[i] && chunk_data[8*i +: 8] == ERROR) begin
        chunk_error = 1'b1;
      end else if (chunk_ctrl[i]) begin
        chunk_other = 1'b1;
      end
    end
  end

  // Byte 64 must be the terminate, or an error character that replaced it
  assign end_error = chunk_number == 2'd3 && chunk_next == {1'b1, ERROR};
  assign end_other = chunk_number == 2'd3 && chunk_next != {1'b1, ERROR} && chunk_next != {1'b1, TERMINATE};

  // FRAME FIELDS
  logic [15:0]  frame_llid;
  logic [15:0]  frame_stamp;
  logic         frame_crc8_ok;
  logic         error_seen;
  logic         other_seen;
  logic         mpcp_type;
  logic         frame_register;
  logic [15:0]  frame_rtt;
  logic [7:0]   report_field;     // REPORT bitmap, REGISTER_REQ pending grants
  logic [127:0] queue;
  logic         decide;

  logic [7:0] chunk_byte [0:15];

  for (genvar i = 0; i < 16; i++) begin : g_byte
    assign chunk_byte[i] = chunk_data[8*i +: 8];
  end

  // QUEUE REPORTS
  // Report i sits behind one report for each lower bitmap bit set. Reports 0
  // to 4 of the list are in bytes 22 to 31 of chunk 1, and 5 to 7 in bytes
  // 32 to 37 of chunk 2, so each slot is written from the chunk that holds it.
  logic [2:0]   report_index [0:7];
  logic [2:0]   report_index_stored [5:7];
  logic [127:0] queue_first;
  logic [7:0]   queue_first_write;
  logic [127:0] queue_second;
  logic [7:0]   queue_second_write;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      report_index[i] = 3'd0;
      for (int j = 0; j < i; j++) begin
        report_index[i] = report_index[i] + {2'b00, chunk_byte[5][j]};
      end
    end
  end

  always_comb begin
    queue_first = '0;
    queue_first_write = '0;
    for (int i = 0; i < 8; i++) begin
      if (!chunk_byte[5][i]) begin
        queue_first_write[i] = 1'b1;
      end else if (report_index[i] <= 3'd4) begin
        queue_first[16*i +: 16] = {chunk_byte[6+2*report_index[i]], chunk_byte[7+2*report_index[i]]};
        queue_first_write[i] = 1'b1;
      end
    end
  end

  always_comb begin
    queue_second = '0;
    queue_second_write = '0;
    for (int i = 5; i < 8; i++) begin
      if (report_field[i] && report_index_stored[i] >= 3'd5) begin
        queue_second[16*i +: 16] = {chunk_byte[2*report_index_stored[i]-10], chunk_byte[2*report_index_stored[i]-9]};
        queue_second_write[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      crc_state <= crc_next;
      case (chunk_number)
        2'd0: begin
          frame_llid <= preamble_llid;
          frame_stamp <= preamble_stamp;
          frame_crc8_ok <= preamble_crc_ok;
          error_seen <= preamble_has_error || chunk_error;
          other_seen <= preamble_has_other || chunk_other;
          queue[47:0] <= {chunk_byte[6], chunk_byte[7], chunk_byte[8], chunk_byte[9], chunk_byte[10], chunk_byte[11]};
          mpcp_type <= chunk_ctrl[15:12] == 4'b0000 && chunk_byte[12] == 8'h88 && chunk_byte[13] == 8'h08 && chunk_byte[14] == 8'h00 && (chunk_byte[15] == 8'h03 || chunk_byte[15] == 8'h04);
          frame_register <= chunk_byte[15][2];
        end
        2'd1: begin
          frame_rtt <= frame_stamp - {chunk_byte[2], chunk_byte[3]};
          report_field <= chunk_byte[5];
          report_index_stored[5] <= report_index[5];
          report_index_stored[6] <= report_index[6];
          report_index_stored[7] <= report_index[7];
          // REGISTER_REQ keeps its source address and adds the pending grants
          if (frame_register) begin
            queue[127:48] <= {72'd0, chunk_byte[5]};
          end else begin
            for (int i = 0; i < 8; i++) begin
              if (queue_first_write[i]) begin
                queue[16*i +: 16] <= queue_first[16*i +: 16];
              end
            end
          end
          error_seen <= error_seen || chunk_error;
          other_seen <= other_seen || chunk_other;
        end
        2'd2: begin
          if (!frame_register) begin
            for (int i = 5; i < 8; i++) begin
              if (queue_second_write[i]) begin
                queue[16*i +: 16] <= queue_second[16*i +: 16];
              end
            end
          end
          error_seen <= error_seen || chunk_error;
          other_seen <= other_seen || chunk_other;
        end
        default: begin
          error_seen <= error_seen || chunk_error || end_error;
          other_seen <= other_seen || chunk_other || end_other;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= chunk_valid && chunk_number == 2'd3;
    end
  end

  // DECISION
  logic candidate;
  logic accepted;

  assign candidate = mpcp_type && !other_seen;
  assign accepted = candidate && !error_seen && frame_crc8_ok && crc_state == CRC_RESIDUE;

  assign report_valid = decide && accepted;
  assign report_llid = frame_llid;
  assign report_register = frame_register;
  assign report_bitmap = frame_register ? 8'h00 : report_field;
  assign report_queue = queue;
  assign report_rtt = frame_rtt;

  // ROUND-TRIP TABLE WRITE AND EVENTS
  always_ff @(posedge clk) begin
    rtt_write_llid <= frame_llid[7:0];
    rtt_write_rtt <= frame_rtt;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtt_write_valid <= 1'b0;
      event_frame_discarded <= 1'b0;
    end else begin
      rtt_write_valid <= decide && accepted && !frame_register && frame_llid[15:8] == 8'h00;
      event_frame_discarded <= decide && candidate && !accepted;
    end
  end

endmodule
