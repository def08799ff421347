// Unit measurement wrapper: aligner and FEC decoder with a register stub for the solver.
module upstream_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [131:0] brx_data,
  input  logic         brx_valid,
  input  logic [15:0]  local_time,
  input  logic         correct_enable,
  output logic         corrected_valid,
  output logic [131:0] corrected_blocks,
  output logic [1:0]   corrected_block_valid,
  output logic [1:0]   corrected_block_error,
  output logic [1:0]   corrected_block_first,
  output logic [1:0]   corrected_block_last,
  output logic [31:0]  corrected_stamp,
  output logic [7:0]   events
);
  logic [131:0] aligned_blocks;
  logic aligned_start;
  logic [15:0] aligned_stamp;
  logic aligned_end;
  logic aligned_truncated;
  logic [4:0] aligned_data_blocks;
  logic [131:0] ahead_blocks;
  logic [1:0] ahead_block_valid;
  logic [1:0][4:0] ahead_position;
  logic [1:0][2:0] ahead_phase;
  logic [4:0] ahead_data_blocks;

  burst_aligner u_aligner (
    .clk(clk), .rst_n(rst_n), .brx_data(brx_data), .brx_valid(brx_valid), .local_time(local_time),
    .aligned_blocks(aligned_blocks), .aligned_start(aligned_start), .aligned_stamp(aligned_stamp),
    .aligned_end(aligned_end), .aligned_truncated(aligned_truncated), .aligned_data_blocks(aligned_data_blocks),
    .ahead_blocks(ahead_blocks), .ahead_block_valid(ahead_block_valid), .ahead_position(ahead_position), .ahead_phase(ahead_phase),
    .ahead_data_blocks(ahead_data_blocks), .event_burst(events[0]), .event_truncated(events[1]));

  fec_decoder u_fec (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .aligned_blocks(aligned_blocks), .aligned_start(aligned_start),
    .aligned_stamp(aligned_stamp), .aligned_end(aligned_end), .aligned_truncated(aligned_truncated),
    .aligned_data_blocks(aligned_data_blocks), .ahead_blocks(ahead_blocks), .ahead_block_valid(ahead_block_valid),
    .ahead_position(ahead_position), .ahead_phase(ahead_phase), .ahead_data_blocks(ahead_data_blocks), .correct_enable(correct_enable),
    .corrected_valid(corrected_valid), .corrected_blocks(corrected_blocks), .corrected_block_valid(corrected_block_valid),
    .corrected_block_error(corrected_block_error), .corrected_block_first(corrected_block_first),
    .corrected_block_last(corrected_block_last), .corrected_stamp(corrected_stamp),
    .event_codeword(events[2]), .event_corrected(events[3]), .event_corrected_symbols(),
    .event_uncorrectable(events[4]), .event_overrun(events[5]));
  assign events[7:6] = 2'b00;
endmodule
