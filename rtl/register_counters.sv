// Event counters and interrupt event stretching in the core clock domain.
module register_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear_request,           // axi_aclk register, high for one axi_aclk cycle

  // EVENTS
  input  logic              event_burst,
  input  logic              event_truncated,
  input  logic              event_codeword,
  input  logic              event_corrected,
  input  logic [4:0]        event_corrected_symbols,
  input  logic              event_uncorrectable,
  input  logic              event_overrun,
  input  logic              event_report,
  input  logic              event_report_dropped,
  input  logic              event_frame_discarded,
  input  logic              event_grant,
  input  logic              event_grant_dropped,
  input  logic              event_gate,

  output logic [12:0][31:0] counter_values,          // in address order from 040h
  output logic [4:0]        irq_events               // IRQ_STATUS bit order, two clk cycles wide
);

  localparam int COUNTERS = 13;
  localparam int CORRECTED_SYMBOLS = 4;

  // EVENT REGISTERS
  logic [12:0] count_event;
  logic [4:0]  corrected_symbols;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
    end else begin
      count_event[0] <= event_burst;
      count_event[1] <= event_truncated;
      count_event[2] <= event_codeword;
      count_event[3] <= event_corrected;
      count_event[4] <= event_corrected;
      count_event[5] <= event_uncorrectable;
      count_event[6] <= event_overrun;
      count_event[7] <= event_report;
      count_event[8] <= event_report_dropped;
      count_event[9] <= event_frame_discarded;
      count_event[10] <= event_grant;
      count_event[11] <= event_grant_dropped;
      count_event[12] <= event_gate;
    end
  end

  always_ff @(posedge clk) begin
    corrected_symbols <= event_corrected_symbols;
  end

  // COUNTER CLEAR
  // The request stays high across two clk edges, so only its first edge
  // clears. An increment in that cycle is lost, as the interface specifies.
  logic clear_request_seen;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request_seen <= 1'b0;
    end else begin
      clear_request_seen <= clear_request;
    end
  end

  assign clear = clear_request & ~clear_request_seen;

  // COUNTERS
  logic [12:0][4:0] counter_step;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_step[index] = {4'd0, count_event[index]};
    end
    if (count_event[CORRECTED_SYMBOLS]) begin
      counter_step[CORRECTED_SYMBOLS] = corrected_symbols;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n || clear) begin
        counter_values[index] <= '0;
      end else begin
        counter_values[index] <= counter_values[index] + {27'd0, counter_step[index]};
      end
    end
  end

  // INTERRUPT EVENTS
  // Each pulse is held for two clk cycles so that exactly one axi_aclk edge
  // samples it, whichever clk phase it falls in.
  logic [4:0] irq_pulse;
  logic [4:0] irq_pulse_delayed;

  assign irq_pulse = {count_event[1], count_event[11], count_event[8], count_event[6], count_event[5]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_pulse_delayed <= '0;
    end else begin
      irq_pulse_delayed <= irq_pulse;
    end
  end

  assign irq_events = irq_pulse | irq_pulse_delayed;

endmodule
