// Round-trip time of each LLID, with the valid bits and the arbitration of its SRAM port.
module round_trip_table (
  input  logic        clk,
  input  logic        rst_n,

  // MPCP RECEIVE WRITES
  input  logic        rtt_write_valid,
  input  logic [7:0]  rtt_write_llid,
  input  logic [15:0] rtt_write_rtt,

  // GATE BUILDER READS
  input  logic        round_trip_read_start,   // one-cycle request
  input  logic [7:0]  round_trip_read_llid,    // held until done
  output logic        round_trip_read_done,
  output logic [15:0] round_trip_read_time,
  output logic        round_trip_read_valid,

  // REGISTER BLOCK ACCESSES
  input  logic        table_request,           // axi_aclk register, held until done
  input  logic        table_write,
  input  logic [7:0]  table_llid,
  input  logic [15:0] table_write_time,
  input  logic [1:0]  table_write_strobe,
  output logic        table_done,
  output logic [31:0] table_read_data
);

  // PORT 0 ARBITRATION
  // MPCP write, then register write, then GATE read, then register read.
  logic       gate_waiting;    // GATE read lost to a write
  logic       table_busy;      // register access issued and not yet finished
  logic       write_now;
  logic       table_ready;
  logic       table_write_now;
  logic       gate_request;
  logic       gate_read;
  logic       table_read;
  logic       port_write;
  logic [7:0] port_address;

  assign write_now = rtt_write_valid & rst_n;
  assign table_ready = table_request & ~table_busy & rst_n;
  assign table_write_now = table_ready & table_write & ~write_now;
  assign gate_request = (round_trip_read_start | gate_waiting) & rst_n;
  assign gate_read = gate_request & ~write_now & ~table_write_now;
  assign table_read = table_ready & ~table_write & ~gate_request & ~write_now;
  assign port_write = write_now | table_write_now;

  always_comb begin
    if (write_now) begin
      port_address = rtt_write_llid;
    end else if (table_write_now) begin
      port_address = table_llid;
    end else if (gate_request) begin
      port_address = round_trip_read_llid;
    end else begin
      port_address = table_llid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_waiting <= 1'b0;
    end else begin
      gate_waiting <= gate_request & port_write;
    end
  end

  // MACRO
  logic [31:0] port_read_data;
  logic [3:0]  port_byte_mask;
  logic [15:0] port_write_time;

  assign port_byte_mask = write_now ? 4'b0011 : {2'b00, table_write_strobe};
  assign port_write_time = write_now ? rtt_write_rtt : table_write_time;

  sram_256x32 round_trip_table (
    .clk           (clk),
    .p0_enable     (port_write | gate_read | table_read),
    .p0_write      (port_write),
    .p0_byte_mask  (port_byte_mask),
    .p0_address    (port_address),
    .p0_write_data ({16'h0000, port_write_time}),
    .p0_read_data  (port_read_data),
    .p1_enable     (1'b0),
    .p1_address    (8'h00),
    .p1_read_data  ()
  );

  // VALID BITS
  // Every write sets the valid bit, whatever its byte strobes.
  logic [255:0] entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (port_write) begin
      entry_valid[port_address] <= 1'b1;
    end
  end

  // READ PIPELINE
  // The valid bit is sampled at the edge that starts the SRAM read, so that it
  // matches the word read even when a write to the same LLID follows at once.
  logic access_gate;
  logic access_table;
  logic access_valid;
  logic result_gate;
  logic result_table;
  logic result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_gate <= 1'b0;
      access_table <= 1'b0;
      result_gate <= 1'b0;
      result_table <= 1'b0;
    end else begin
      access_gate <= gate_read;
      access_table <= table_write_now | table_read;
      result_gate <= access_gate;
      result_table <= access_table;
    end
  end

  always_ff @(posedge clk) begin
    access_valid <= entry_valid[port_address];
    result_valid <= access_valid;
  end

  // read data lands here at the rising edge after the falling edge
  logic [15:0] captured_time;

  always_ff @(posedge clk) begin
    captured_time <= port_read_data[15:0];
  end

  // GATE RESULT
  assign round_trip_read_done = result_gate;
  assign round_trip_read_time = captured_time;
  assign round_trip_read_valid = result_valid;

  // REGISTER BLOCK HANDSHAKE
  // The request stays high until the register block has seen done, so a new
  // access is issued only after the request has fallen. A write finishes
  // through the same pipeline as a read, so both answer at the same point.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (table_write_now | table_read) begin
        table_busy <= 1'b1;
      end else if (table_done & ~table_request) begin
        table_busy <= 1'b0;
      end

      if (result_table) begin
        table_done <= 1'b1;
      end else if (~table_request) begin
        table_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_table) begin
      table_read_data <= {15'h0000, result_valid, captured_time};
    end
  end

endmodule
