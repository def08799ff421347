// GATE frame builder: round-robin LLID choice, grant and round-trip reads, frame CRC.
module gate_builder (
  input  logic         clk,
  input  logic         rst_n,

  // CONFIGURATION
  input  logic         gate_enable,
  input  logic [47:0]  mac_address,          // byte 0 in bits 47 to 40

  // GRANT QUEUE
  input  logic [256:0] grant_pending,        // 256 is the broadcast LLID
  output logic         grant_read_start,
  input  logic [1:0]   grant_read_count,
  input  logic         grant_read_first,
  input  logic         grant_read_second,
  input  logic [49:0]  grant_read_data,

  // ROUND-TRIP TABLE
  output logic         round_trip_read_start,
  input  logic         round_trip_read_done,
  input  logic [15:0]  round_trip_read_time,
  input  logic         round_trip_read_valid,

  // INSERTION MUX
  output logic         gate_valid,
  output logic [8:0]   gate_llid,            // also the LLID of both reads, 256 for 7FFEh
  output logic [47:0]  gate_source,
  output logic [7:0]   gate_flags,           // frame byte 20
  output logic [31:0]  gate_first_start,
  output logic [15:0]  gate_first_length,
  output logic [31:0]  gate_second_start,
  output logic [15:0]  gate_second_length,
  output logic [31:0]  gate_fcs,             // with a zero timestamp
  input  logic         gate_sent
);

  localparam int CHECKSUM_STEPS = 15;    // four bytes of the 60 in each

  typedef enum logic [3:0] {
    IDLE,
    SEARCH_GROUP,
    SEARCH_INDEX,
    READ,
    COLLECT,
    SUBTRACT_LOW,
    SUBTRACT_MIDDLE,
    SUBTRACT_HIGH,
    CHECKSUM,
    OFFER
  } state_t;

  state_t state;

  // GROUP SUMMARY
  logic [15:0] group_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pending <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_pending[g] <= |grant_pending[16*g +: 16];
      end
    end
  end

  // GROUP SEARCH
  // The first step picks the group. It is the last LLID's own group when that
  // group holds a pending LLID above the last one, else the next group round
  // the ring with any pending LLID, which can be the last group again. After
  // the broadcast entry the search starts from LLID 0.
  logic [7:0]  last_llid;
  logic        last_broadcast;
  logic [3:0]  last_group;
  logic [15:0] above_mask;
  logic [3:0]  search_group;
  logic        search_above;
  logic [3:0]  selected_group;
  logic [15:0] selected_pending;
  logic        above_pending;
  logic [31:0] doubled_pending;
  logic [15:0] rotated_pending;
  logic [3:0]  group_offset;
  logic        group_found;

  assign last_group = last_llid[7:4];
  assign above_mask = 16'hFFFE << last_llid[3:0];
  assign selected_group = (state == SEARCH_INDEX) ? search_group : last_group;
  assign selected_pending = grant_pending[16*selected_group +: 16];
  assign above_pending = |(selected_pending & above_mask);
  assign doubled_pending = {group_pending, group_pending} >> (last_group + 4'd1);
  assign rotated_pending = doubled_pending[15:0];

  always_comb begin
    group_offset = 4'd0;
    group_found = 1'b0;
    for (int k = 15; k >= 0; k--) begin
      if (rotated_pending[k]) begin
        group_offset = 4'(k);
        group_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH_GROUP) begin
      search_group <= above_pending ? last_group : last_group + 4'd1 + group_offset;
      search_above <= above_pending;
    end
  end

  // INDEX SEARCH
  logic [15:0] candidates;
  logic [3:0]  search_index;
  logic        index_found;

  assign candidates = selected_pending & (search_above ? above_mask : 16'hFFFF);

  always_comb begin
    search_index = 4'd0;
    index_found = 1'b0;
    for (int k = 15; k >= 0; k--) begin
      if (candidates[k]) begin
        search_index = 4'(k);
        index_found = 1'b1;
      end
    end
  end

  // BROADCAST TURN
  // The broadcast entry comes after LLID 255, so it is taken when the search
  // wraps past LLID 255 or finds nothing, and the turn after it starts again
  // from LLID 0.
  logic broadcast_pending;
  logic search_wrapped;
  logic broadcast_turn;

  assign broadcast_pending = grant_pending[256];
  assign search_wrapped = !search_above && search_group <= last_group;
  assign broadcast_turn = broadcast_pending && (last_broadcast ? !index_found : (search_wrapped || !index_found));

  // COLLECTED FIELDS
  logic [1:0]  grant_count;
  logic        grants_collected;
  logic        round_trip_collected;
  logic [15:0] round_trip;
  logic        first_discovery;
  logic        second_discovery;
  logic        first_force;
  logic        second_force;
  logic [15:0] first_shift;
  logic [15:0] second_shift;

  assign gate_flags = {1'b0, second_force, first_force, first_discovery, 2'b00, grant_count};

  // SUBTRACTION
  // Each start time is shifted in three steps (byte 0, byte 1, then the high
  // half) with the borrow kept in between, so no carry chain is longer than
  // 16 half adders. A discovery grant is sent unshifted.
  logic [8:0] first_low_difference;
  logic [8:0] first_middle_difference;
  logic [8:0] second_low_difference;
  logic [8:0] second_middle_difference;
  logic       first_borrow;
  logic       second_borrow;

  assign first_shift = first_discovery ? 16'h0000 : round_trip;
  assign second_shift = second_discovery ? 16'h0000 : round_trip;
  assign first_low_difference = {1'b0, gate_first_start[7:0]} - {1'b0, first_shift[7:0]};
  assign first_middle_difference = {1'b0, gate_first_start[15:8]} - {1'b0, first_shift[15:8]} - {8'h00, first_borrow};
  assign second_low_difference = {1'b0, gate_second_start[7:0]} - {1'b0, second_shift[7:0]};
  assign second_middle_difference = {1'b0, gate_second_start[15:8]} - {1'b0, second_shift[15:8]} - {8'h00, second_borrow};

  // FRAME WITH A ZERO TIMESTAMP
  logic [479:0] frame;

  assign frame[47:0] = 48'h01_00_00_C2_80_01;
  assign frame[95:48] = {gate_source[7:0], gate_source[15:8], gate_source[23:16], gate_source[31:24], gate_source[39:32], gate_source[47:40]};
  assign frame[127:96] = 32'h02_00_08_88;
  assign frame[159:128] = 32'h0000_0000;
  assign frame[167:160] = gate_flags;
  assign frame[215:168] = {gate_first_length[7:0], gate_first_length[15:8], gate_first_start[7:0], gate_first_start[15:8], gate_first_start[23:16], gate_first_start[31:24]};
  assign frame[263:216] = {gate_second_length[7:0], gate_second_length[15:8], gate_second_start[7:0], gate_second_start[15:8], gate_second_start[23:16], gate_second_start[31:24]};
  assign frame[479:264] = '0;

  // CHECKSUM
  logic [3:0]  checksum_step;
  logic [31:0] checksum_state;
  logic [31:0] checksum_next;
  logic [31:0] checksum_data;

  assign checksum_data = frame[32*checksum_step +: 32];
  assign gate_fcs = ~checksum_state;

  // Over a 32-bit word the CRC update depends only on state XOR data, so the
  // CRC module gets that XOR as its state and a zero word, which halves its taps.
  crc32_update #(
    .BYTES (4)
  ) checksum (
    .state      (checksum_state ^ checksum_data),
    .data       (32'h0000_0000),
    .next_state (checksum_next)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      last_llid <= 8'hFF;
      last_broadcast <= 1'b1;
      grant_read_start <= 1'b0;
      round_trip_read_start <= 1'b0;
      grants_collected <= 1'b0;
      round_trip_collected <= 1'b0;
      checksum_step <= '0;
      gate_valid <= 1'b0;
    end else begin
      grant_read_start <= 1'b0;
      round_trip_read_start <= 1'b0;

      case (state)
        IDLE: begin
          if (gate_enable) begin
            state <= SEARCH_GROUP;
          end
        end

        SEARCH_GROUP: begin
          if (above_pending | group_found | broadcast_pending) begin
            state <= SEARCH_INDEX;
          end else begin
            state <= IDLE;
          end
        end

        SEARCH_INDEX: begin
          if (broadcast_turn) begin
            last_broadcast <= 1'b1;
            last_llid <= 8'hFF;
            grant_read_start <= 1'b1;
            state <= READ;
          end else if (index_found) begin
            last_broadcast <= 1'b0;
            last_llid <= {search_group, search_index};
            grant_read_start <= 1'b1;
            round_trip_read_start <= 1'b1;
            state <= READ;
          end else begin
            state <= IDLE;
          end
        end

        READ: begin
          grants_collected <= 1'b0;
          round_trip_collected <= gate_llid[8];
          state <= COLLECT;
        end

        COLLECT: begin
          if (grant_read_second) begin
            grants_collected <= 1'b1;
          end
          if (round_trip_read_done) begin
            round_trip_collected <= 1'b1;
          end
          if (grants_collected & round_trip_collected) begin
            if (grant_count == 2'd0) begin
              state <= IDLE;
            end else begin
              state <= SUBTRACT_LOW;
            end
          end
        end

        SUBTRACT_LOW: begin
          state <= SUBTRACT_MIDDLE;
        end

        SUBTRACT_MIDDLE: begin
          state <= SUBTRACT_HIGH;
        end

        SUBTRACT_HIGH: begin
          checksum_step <= '0;
          state <= CHECKSUM;
        end

        CHECKSUM: begin
          checksum_step <= checksum_step + 4'd1;
          if (checksum_step == 4'(CHECKSUM_STEPS - 1)) begin
            gate_valid <= 1'b1;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (gate_sent) begin
            gate_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (state == SEARCH_INDEX) begin
      gate_llid <= {broadcast_turn, broadcast_turn ? 8'hFF : {search_group, search_index}};
      gate_source <= mac_address;
    end

    if (grant_read_first) begin
      grant_count <= grant_read_count;
      gate_first_start <= grant_read_data[31:0];
      gate_first_length <= grant_read_data[47:32];
      first_force <= grant_read_data[48];
      first_discovery <= grant_read_data[49];
    end

    if (grant_read_second) begin
      if (grant_count == 2'd2) begin
        gate_second_start <= grant_read_data[31:0];
        gate_second_length <= grant_read_data[47:32];
        second_force <= grant_read_data[48];
        second_discovery <= grant_read_data[49];
      end else begin
        gate_second_start <= 32'h0000_0000;
        gate_second_length <= 16'h0000;
        second_force <= 1'b0;
        second_discovery <= 1'b0;
      end
    end

    // the broadcast entry has no round-trip time and is always unshifted
    if (state == READ && gate_llid[8]) begin
      round_trip <= 16'h0000;
    end else if (round_trip_read_done) begin
      round_trip <= round_trip_read_valid ? round_trip_read_time : 16'h0000;
    end

    // a lone grant keeps the zero pad in place of the second one
    if (state == SUBTRACT_LOW) begin
      gate_first_start[7:0] <= first_low_difference[7:0];
      first_borrow <= first_low_difference[8];
      if (grant_count == 2'd2) begin
        gate_second_start[7:0] <= second_low_difference[7:0];
        second_borrow <= second_low_difference[8];
      end else begin
        second_borrow <= 1'b0;
      end
    end

    if (state == SUBTRACT_MIDDLE) begin
      gate_first_start[15:8] <= first_middle_difference[7:0];
      first_borrow <= first_middle_difference[8];
      if (grant_count == 2'd2) begin
        gate_second_start[15:8] <= second_middle_difference[7:0];
        second_borrow <= second_middle_difference[8];
      end
    end

    if (state == SUBTRACT_HIGH) begin
      gate_first_start[31:16] <= gate_first_start[31:16] - {15'h0000, first_borrow};
      gate_second_start[31:16] <= gate_second_start[31:16] - {15'h0000, second_borrow};
      checksum_state <= 32'hFFFF_FFFF;
    end else if (state == CHECKSUM) begin
      checksum_state <= checksum_next;
    end
  end

endmodule
