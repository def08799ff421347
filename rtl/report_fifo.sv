// Four-entry report FIFO towards the DBA engine.
module report_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [15:0]  push_llid,
  input  logic         push_register,
  input  logic [7:0]   push_bitmap,
  input  logic [127:0] push_queue,
  input  logic [15:0]  push_rtt,
  output logic         dba_report_valid,
  input  logic         dba_report_ready,
  output logic [15:0]  dba_report_llid,
  output logic         dba_report_register,
  output logic [7:0]   dba_report_bitmap,
  output logic [127:0] dba_report_queue,
  output logic [15:0]  dba_report_rtt,
  output logic         event_report,
  output logic         event_report_dropped
);

  // The output registers are the head entry, and three more wait behind them.
  localparam int WIDTH = 169;

  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] entries [0:2];
  logic [1:0]       read_index;
  logic [1:0]       write_index;
  logic [1:0]       stored;

  assign push_entry = {push_llid, push_register, push_bitmap, push_queue, push_rtt};

  // HANDSHAKE
  logic pop;
  logic refill;
  logic accept;
  logic bypass;

  assign pop = dba_report_valid && dba_report_ready;
  assign refill = !dba_report_valid || pop;
  assign accept = push_valid && !(dba_report_valid && stored == 2'd3);
  assign bypass = refill && stored == 2'd0;

  function automatic logic [1:0] increment(input logic [1:0] index);
    if (index == 2'd2) begin
      increment = 2'd0;
    end else begin
      increment = index + 2'd1;
    end
  endfunction

  // STORAGE
  // An accepted entry is always written, and the write index only moves when
  // it did not go straight to the output, so the data path ignores the ready.
  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_index] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 2'd0;
      write_index <= 2'd0;
      stored <= 2'd0;
    end else begin
      if (accept && !bypass) begin
        write_index <= increment(write_index);
      end
      if (refill && stored != 2'd0) begin
        read_index <= increment(read_index);
      end
      stored <= stored + {1'b0, accept && !bypass} - {1'b0, refill && stored != 2'd0};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (refill) begin
      if (stored != 2'd0) begin
        {dba_report_llid, dba_report_register, dba_report_bitmap, dba_report_queue, dba_report_rtt} <= entries[read_index];
      end else begin
        {dba_report_llid, dba_report_register, dba_report_bitmap, dba_report_queue, dba_report_rtt} <= push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dba_report_valid <= 1'b0;
      event_report <= 1'b0;
      event_report_dropped <= 1'b0;
    end else begin
      if (refill) begin
        dba_report_valid <= stored != 2'd0 || accept;
      end
      event_report <= accept;
      event_report_dropped <= push_valid && !accept;
    end
  end

endmodule
