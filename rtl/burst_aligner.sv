// Burst aligner: input register, BD search, block alignment, stamps and EBD.
module burst_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] brx_data,
  input  logic         brx_valid,
  input  logic [15:0]  local_time,
  output logic         aligned_valid,
  output logic [131:0] aligned_blocks,
  output logic [1:0]   aligned_block_valid,
  output logic         aligned_start,
  output logic [15:0]  aligned_stamp,
  output logic         aligned_end,
  output logic         aligned_truncated,
  output logic         event_burst,
  output logic         event_truncated
);

  localparam logic [65:0] BD = 66'h2_d0a6_39e5_7c1b_48f3;
  localparam logic [65:0] EBD = 66'h1_4f2b_c690_d35e_a187;

  // INPUT REGISTER
  logic [131:0] word;
  logic         word_valid;
  logic [15:0]  word_stamp;
  logic [131:1] previous_word;     // bit 0 is never used
  logic         previous_valid;
  logic [15:0]  previous_stamp;

  always_ff @(posedge clk) begin
    word <= brx_data;
    word_stamp <= local_time;
    previous_word <= word[131:1];
    previous_stamp <= word_stamp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      word_valid <= brx_valid;
      previous_valid <= word_valid;
    end
  end

  // Window bits 131 to 1 are the previous word, 263 to 132 the current one
  logic [263:1] window;

  assign window = {word, previous_word};

  // BD SEARCH
  // match[e]: a BD ends at bit e of the current word
  logic [131:0] match;

  for (genvar e = 0; e < 132; e++) begin : g_match
    if (e >= 65) begin : g_current
      assign match[e] = word_valid && window[e+132 -: 66] == BD;
    end else begin : g_straddle
      assign match[e] = word_valid && previous_valid && window[e+132 -: 66] == BD;
    end
  end

  // BD and EBD overlap neither themselves nor each other, so two matches in
  // one word cannot come from a real burst and a plain OR encoder is enough.
  logic       found;
  logic [7:0] found_end;

  assign found = |match;

  always_comb begin
    found_end = 8'd0;
    for (int e = 0; e < 132; e++) begin
      found_end = found_end | ({8{match[e]}} & 8'(e));
    end
  end

  // ALIGNMENT
  // Block 0 starts at window bit shift + 1, so the first block after a BD
  // ending at bit e of the current word needs shift = e in the next clock.
  logic [7:0]   shift;
  logic [262:0] level [0:8];

  assign level[8] = window[263:1];

  // Most significant stage first, each stage only as wide as the shifts below it need
  for (genvar k = 7; k >= 0; k--) begin : g_shift
    for (genvar i = 0; i < 263; i++) begin : g_bit
      if (i < 132 + (1 << k) - 1) begin : g_used
        if (i + (1 << k) < 263) begin : g_pair
          assign level[k][i] = shift[k] ? level[k+1][i+(1<<k)] : level[k+1][i];
        end else begin : g_edge
          assign level[k][i] = level[k+1][i];
        end
      end else begin : g_unused
        assign level[k][i] = 1'b0;
      end
    end
  end

  logic [1:0] header0;
  logic [1:0] header1;

  assign header0 = level[0][1:0];
  assign header1 = level[0][67:66];

  // CODEWORD STRUCTURE
  // position of a block: 0 to 26 data, 27 to 30 parity P0 to P3
  function automatic logic [4:0] step_position(input logic [4:0] position, input logic [1:0] header);
    if (position >= 5'd1 && position <= 5'd26 && header == 2'b00) begin
      step_position = 5'd28;
    end else if (position == 5'd30) begin
      step_position = 5'd0;
    end else begin
      step_position = position + 5'd1;
    end
  endfunction

  logic [4:0] position;            // of block 0 in this clock
  logic [4:0] block1_position;
  logic [4:0] following_position;

  assign block1_position = step_position(position, header0);
  assign following_position = step_position(block1_position, header1);

  // END OF BURST
  // EBD can only follow P3, so its slot comes from the registered position.
  // Both candidates of the last shift stage are compared to keep the compare
  // beside that stage instead of behind it.
  logic block0_ready;
  logic block1_ready;
  logic ebd0_low;
  logic ebd0_high;
  logic ebd1_low;
  logic ebd1_high;
  logic ebd0;
  logic ebd1;

  assign block0_ready = word_valid || shift <= 8'd65;
  assign block1_ready = word_valid;
  assign ebd0_low = level[1][65:0] == EBD;
  assign ebd0_high = level[1][66:1] == EBD;
  assign ebd1_low = level[1][131:66] == EBD;
  assign ebd1_high = level[1][132:67] == EBD;
  assign ebd0 = block0_ready && position == 5'd0 && (shift[0] ? ebd0_high : ebd0_low);
  assign ebd1 = block1_ready && position == 5'd30 && (shift[0] ? ebd1_high : ebd1_low);

  // CONTROL
  logic locked;
  logic first_word;                // block 0 is the first block after BD
  logic end_pending;
  logic end_truncated;

  logic       next_locked;
  logic [7:0] next_shift;
  logic [4:0] next_position;
  logic       next_first_word;
  logic       next_end_pending;
  logic       next_end_truncated;
  logic       out_valid;
  logic [1:0] out_block_valid;
  logic       out_start;
  logic       out_end;
  logic       out_truncated;
  logic       out_burst;
  logic       out_cut;

  always_comb begin
    next_locked = locked;
    next_shift = shift;
    next_position = position;
    next_first_word = first_word;
    next_end_pending = 1'b0;
    next_end_truncated = 1'b0;
    out_valid = 1'b0;
    out_block_valid = 2'b00;
    out_start = 1'b0;
    out_end = 1'b0;
    out_truncated = 1'b0;
    out_burst = 1'b0;
    out_cut = 1'b0;

    if (!locked) begin
      out_end = end_pending;
      out_truncated = end_truncated;
      if (found) begin
        next_locked = 1'b1;
        next_shift = found_end;
        next_position = 5'd0;
        next_first_word = 1'b1;
        out_burst = 1'b1;
      end
    end else if (ebd0) begin
      out_end = 1'b1;
      next_locked = 1'b0;
      // A BD that starts right behind this EBD can end in the same word
      if (found && found_end >= shift) begin
        next_locked = 1'b1;
        next_shift = found_end;
        next_position = 5'd0;
        next_first_word = 1'b1;
        out_burst = 1'b1;
      end
    end else if (ebd1) begin
      out_valid = 1'b1;
      out_block_valid = 2'b01;
      out_start = first_word;
      next_locked = 1'b0;
      next_end_pending = 1'b1;
    end else if (!word_valid) begin
      out_cut = 1'b1;
      next_locked = 1'b0;
      if (block0_ready) begin
        out_valid = 1'b1;
        out_block_valid = 2'b01;
        out_start = first_word;
        next_end_pending = 1'b1;
        next_end_truncated = 1'b1;
      end else begin
        out_end = 1'b1;
        out_truncated = 1'b1;
      end
    end else begin
      out_valid = 1'b1;
      out_block_valid = 2'b11;
      out_start = first_word;
      next_first_word = 1'b0;
      next_position = following_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      shift <= 8'd0;
      position <= 5'd0;
      first_word <= 1'b0;
      end_pending <= 1'b0;
      end_truncated <= 1'b0;
    end else begin
      locked <= next_locked;
      shift <= next_shift;
      position <= next_position;
      first_word <= next_first_word;
      end_pending <= next_end_pending;
      end_truncated <= next_end_truncated;
    end
  end

  // ALIGNED STREAM REGISTERS
  always_ff @(posedge clk) begin
    aligned_blocks <= level[0][131:0];
    if (shift == 8'd131) begin
      aligned_stamp <= word_stamp;
    end else begin
      aligned_stamp <= previous_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_block_valid <= 2'b00;
      aligned_start <= 1'b0;
      aligned_end <= 1'b0;
      aligned_truncated <= 1'b0;
      event_burst <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      aligned_valid <= out_valid;
      aligned_block_valid <= out_block_valid;
      aligned_start <= out_start;
      aligned_end <= out_end;
      aligned_truncated <= out_truncated;
      event_burst <= out_burst;
      event_truncated <= out_cut;
    end
  end

endmodule
