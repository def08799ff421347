// AXI4-Lite slave with the configuration, interrupt and counter registers.
module axi_registers (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq,

  // CONFIGURATION
  output logic         correct_enable,
  output logic         gate_enable,
  output logic [31:0]  timestamp_adjust,
  output logic [47:0]  mac_address,         // byte 0 in bits 47:40

  // LOCAL TIME
  input  logic [31:0]  local_time,

  // EVENTS
  input  logic         event_burst,
  input  logic         event_truncated,
  input  logic         event_codeword,
  input  logic         event_corrected,
  input  logic [4:0]   event_corrected_symbols,
  input  logic         event_uncorrectable,
  input  logic         event_overrun,
  input  logic         event_report,
  input  logic         event_report_dropped,
  input  logic         event_frame_discarded,
  input  logic         event_grant,
  input  logic         event_grant_dropped,
  input  logic         event_gate,

  // ROUND-TRIP TABLE
  output logic         table_request,
  output logic         table_write,
  output logic [7:0]   table_llid,
  output logic [15:0]  table_write_time,
  output logic [1:0]   table_write_strobe,
  input  logic         table_done,
  input  logic [31:0]  table_read_data
);

  // REGISTER MAP
  localparam logic [9:0] ID               = 10'h000;
  localparam logic [9:0] REVISION         = 10'h001;
  localparam logic [9:0] FEC_CONTROL      = 10'h004;
  localparam logic [9:0] GATE_CONTROL     = 10'h005;
  localparam logic [9:0] TIMESTAMP_ADJUST = 10'h006;
  localparam logic [9:0] MAC_ADDRESS_LOW  = 10'h007;
  localparam logic [9:0] MAC_ADDRESS_HIGH = 10'h008;
  localparam logic [9:0] LOCAL_TIME       = 10'h009;
  localparam logic [9:0] IRQ_STATUS       = 10'h00A;
  localparam logic [9:0] IRQ_ENABLE       = 10'h00B;
  localparam logic [9:0] COUNTER_CLEAR    = 10'h00C;
  localparam logic [9:0] FIRST_COUNTER    = 10'h010;
  localparam logic [9:0] LAST_COUNTER     = 10'h01C;

  localparam logic [31:0] ID_VALUE       = 32'h4D50_4350;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_000A;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses 100h to 1FFh (byte addresses 400h to 7FCh)
  function automatic logic is_table(input logic [9:0] word);
    return word[9:8] == 2'b01;
  endfunction

  function automatic logic is_mapped(input logic [9:0] word);
    logic counter;
    counter = word >= FIRST_COUNTER && word <= LAST_COUNTER;
    return word == ID || word == REVISION || (word >= FEC_CONTROL && word <= COUNTER_CLEAR) || counter || is_table(word);
  endfunction

  function automatic logic [7:0] merge_byte(input logic [7:0] old, input logic [7:0] data, input logic strobe);
    return strobe ? data : old;
  endfunction

  // CHANNEL STATE
  typedef enum logic [1:0] {
    IDLE,
    WRITE_RESPONSE,
    TABLE,
    READ_RESPONSE
  } access_state_t;

  access_state_t state;
  access_state_t state_next;

  logic       aw_fire;
  logic       w_fire;
  logic       ar_fire;
  logic       aw_held;                      // write address taken
  logic       w_held;                       // write data taken
  logic       ar_held;                      // read address taken
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic       write_execute;
  logic       read_execute;
  logic       table_finish;
  logic       table_answer;
  logic       table_abandon;

  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;

  // A table access that meets a core reset is closed with OKAY, a read with
  // zero, because the table does not answer while its domain is in reset.
  assign table_answer = state == TABLE && table_done;
  assign table_abandon = state == TABLE && !table_done && !rst_n;
  assign table_finish = table_answer || table_abandon;

  // ACCESS SEQUENCING
  // A complete write goes ahead of a held read, so a write and a read
  // offered together are served write first.
  always_comb begin
    state_next = state;
    aw_held_next = aw_held | aw_fire;
    w_held_next = w_held | w_fire;
    ar_held_next = ar_held | ar_fire;
    write_execute = 1'b0;
    read_execute = 1'b0;

    case (state)
      IDLE: begin
        if (aw_held && w_held) begin
          write_execute = 1'b1;
          aw_held_next = 1'b0;
          w_held_next = 1'b0;
          if (is_table(write_word)) begin
            state_next = TABLE;
          end else begin
            state_next = WRITE_RESPONSE;
          end
        end else if (ar_held) begin
          read_execute = 1'b1;
          ar_held_next = 1'b0;
          if (is_table(read_word)) begin
            state_next = TABLE;
          end else begin
            state_next = READ_RESPONSE;
          end
        end
      end
      WRITE_RESPONSE: begin
        if (axi_bready) begin
          state_next = IDLE;
        end
      end
      TABLE: begin
        if (table_finish && table_write) begin
          state_next = WRITE_RESPONSE;
        end else if (table_finish) begin
          state_next = READ_RESPONSE;
        end
      end
      default: begin
        if (axi_rready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      state <= state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // Address and data channels are taken only while the slave is idle, and the
  // address channels only while the core domain is out of reset.
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= rst_n && state_next == IDLE && !aw_held_next;
      axi_wready <= state_next == IDLE && !w_held_next;
      axi_arready <= rst_n && state_next == IDLE && !ar_held_next;
    end
  end

  // ADDRESS AND DATA HOLDING
  always_ff @(posedge axi_aclk) begin
    if (aw_fire) begin
      write_word <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_fire) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // CONFIGURATION REGISTERS
  logic       write_select_fec;
  logic       write_select_gate;
  logic       write_select_timestamp;
  logic       write_select_mac_low;
  logic       write_select_mac_high;
  logic       write_select_irq_status;
  logic       write_select_irq_enable;
  logic       write_select_counter_clear;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable_next;
  logic [4:0] irq_clear;
  logic [4:0] irq_events;
  logic       counter_clear_request;

  assign write_select_fec = write_execute && write_word == FEC_CONTROL;
  assign write_select_gate = write_execute && write_word == GATE_CONTROL;
  assign write_select_timestamp = write_execute && write_word == TIMESTAMP_ADJUST;
  assign write_select_mac_low = write_execute && write_word == MAC_ADDRESS_LOW;
  assign write_select_mac_high = write_execute && write_word == MAC_ADDRESS_HIGH;
  assign write_select_irq_status = write_execute && write_word == IRQ_STATUS;
  assign write_select_irq_enable = write_execute && write_word == IRQ_ENABLE;
  assign write_select_counter_clear = write_execute && write_word == COUNTER_CLEAR;

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      correct_enable <= 1'b1;
      gate_enable <= 1'b1;
      timestamp_adjust <= '0;
      mac_address <= '0;
    end else begin
      if (write_select_fec && write_strobe[0]) begin
        correct_enable <= write_data[0];
      end
      if (write_select_gate && write_strobe[0]) begin
        gate_enable <= write_data[0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_select_timestamp) begin
          timestamp_adjust[8*lane +: 8] <= merge_byte(timestamp_adjust[8*lane +: 8], write_data[8*lane +: 8], write_strobe[lane]);
        end
        if (write_select_mac_low) begin
          mac_address[8*lane +: 8] <= merge_byte(mac_address[8*lane +: 8], write_data[8*lane +: 8], write_strobe[lane]);
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (write_select_mac_high) begin
          mac_address[32 + 8*lane +: 8] <= merge_byte(mac_address[32 + 8*lane +: 8], write_data[8*lane +: 8], write_strobe[lane]);
        end
      end
    end
  end

  // INTERRUPT
  // An event in the same cycle as a write of 1 keeps its bit set.
  assign irq_clear = write_select_irq_status && write_strobe[0] ? write_data[4:0] : 5'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = write_select_irq_enable && write_strobe[0] ? write_data[4:0] : irq_enable;

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      axi_irq <= 1'b0;
      counter_clear_request <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      axi_irq <= |(irq_status_next & irq_enable_next);
      counter_clear_request <= write_select_counter_clear && write_strobe[0] && write_data[0];
    end
  end

  // COUNTERS
  logic [12:0][31:0] counter_values;

  register_counters u_counters (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear_request           (counter_clear_request),
    .event_burst             (event_burst),
    .event_truncated         (event_truncated),
    .event_codeword          (event_codeword),
    .event_corrected         (event_corrected),
    .event_corrected_symbols (event_corrected_symbols),
    .event_uncorrectable     (event_uncorrectable),
    .event_overrun           (event_overrun),
    .event_report            (event_report),
    .event_report_dropped    (event_report_dropped),
    .event_frame_discarded   (event_frame_discarded),
    .event_grant             (event_grant),
    .event_grant_dropped     (event_grant_dropped),
    .event_gate              (event_gate),
    .counter_values          (counter_values),
    .irq_events              (irq_events)
  );

  // READ DATA
  // Counters and the local time are clk registers read as timed paths from
  // the clk edge between two axi_aclk edges.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word)
      ID:               read_value = ID_VALUE;
      REVISION:         read_value = REVISION_VALUE;
      FEC_CONTROL:      read_value = {31'd0, correct_enable};
      GATE_CONTROL:     read_value = {31'd0, gate_enable};
      TIMESTAMP_ADJUST: read_value = timestamp_adjust;
      MAC_ADDRESS_LOW:  read_value = mac_address[31:0];
      MAC_ADDRESS_HIGH: read_value = {16'd0, mac_address[47:32]};
      LOCAL_TIME:       read_value = local_time;
      IRQ_STATUS:       read_value = {27'd0, irq_status};
      IRQ_ENABLE:       read_value = {27'd0, irq_enable};
      default: begin
        if (read_word >= FIRST_COUNTER && read_word <= LAST_COUNTER) begin
          read_value = counter_values[read_word[3:0]];
        end
      end
    endcase
  end

  // RESPONSES
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (write_execute && !is_table(write_word)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= is_mapped(write_word) ? OKAY : SLVERR;
      end else if (table_finish && table_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (read_execute && !is_table(read_word)) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= is_mapped(read_word) ? OKAY : SLVERR;
        axi_rdata <= read_value;
      end else if (table_answer && !table_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= OKAY;
        axi_rdata <= {15'd0, table_read_data[16:0]};
      end else if (table_abandon && !table_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= OKAY;
        axi_rdata <= '0;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // ROUND-TRIP TABLE ACCESS
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      table_request <= 1'b0;
    end else begin
      table_request <= state_next == TABLE;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (write_execute) begin
      table_write <= 1'b1;
    end else if (read_execute) begin
      table_write <= 1'b0;
    end
  end

  assign table_llid = table_write ? write_word[7:0] : read_word[7:0];
  assign table_write_time = write_data[15:0];
  assign table_write_strobe = write_strobe[1:0];

endmodule
