// Four-state check that no control output of mpcp is unknown after a reset.
`timescale 1ns/1ps
module reset_xcheck_tb;

  // SETTINGS
  localparam real PERIOD_NS = 12.8;
  localparam int RESET_CYCLES = 16;             // the specification's minimum, in cycles of the reset's own clock
  localparam int SETTLE_CYCLES = 4;             // reset latency inside the block, in cycles of the domain's clock
  localparam int CORE_RESET_AT = 150;           // clk cycle of the reset alone, during the first burst
  localparam int BRX_FIRST = 100;               // first word of the burst file replayed

  string scenario;
  string brx_file;
  int cycles;
  logic [131:0] idle;                           // data inputs while their valid is low

  // +idle=known drives 0 in place of unknown data, to tell unknowns that
  // enter at the ports from those that start inside.
  initial begin
    string idle_mode;
    if (!$value$plusargs("idle=%s", idle_mode)) idle_mode = "unknown";
    idle = (idle_mode == "known") ? '0 : 'x;
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "both";
    if (!$value$plusargs("brx=%s", brx_file)) brx_file = "tests/cases/workload_brx.hex";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (scenario != "both" && scenario != "core" && scenario != "axi") begin
      $display("RESET XCHECK %s FAIL: unknown scenario", scenario);
      $finish;
    end
  end

  // CLOCKS
  // axi_aclk rises with every second clk edge, at even cycle counts.
  logic clk;
  logic axi_aclk;
  int cycle;

  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_aclk = (cycle % 2 == 0);
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic         rst_n;
  logic         axi_aresetn;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [131:0] brx_data;
  logic         brx_valid;
  logic [127:0] denc_data;
  logic [15:0]  denc_ctrl;
  logic [127:0] mac_rx_data;
  logic [15:0]  mac_rx_ctrl;
  logic         mac_rx_valid;
  logic [127:0] mac_tx_data;
  logic [15:0]  mac_tx_ctrl;
  logic         mac_tx_valid;
  logic [15:0]  mac_tx_llid;
  logic         mac_tx_ready;
  logic         dba_report_valid;
  logic         dba_report_ready;
  logic [15:0]  dba_report_llid;
  logic         dba_report_register;
  logic [7:0]   dba_report_bitmap;
  logic [127:0] dba_report_queue;
  logic [15:0]  dba_report_rtt;
  logic         dba_grant_valid;
  logic         dba_grant_ready;
  logic [15:0]  dba_grant_llid;
  logic [31:0]  dba_grant_start;
  logic [15:0]  dba_grant_length;
  logic [7:0]   dba_grant_flags;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  mpcp dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_aclk            (axi_aclk),
    .axi_aresetn         (axi_aresetn),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .brx_data            (brx_data),
    .brx_valid           (brx_valid),
    .denc_data           (denc_data),
    .denc_ctrl           (denc_ctrl),
    .mac_rx_data         (mac_rx_data),
    .mac_rx_ctrl         (mac_rx_ctrl),
    .mac_rx_valid        (mac_rx_valid),
    .mac_tx_data         (mac_tx_data),
    .mac_tx_ctrl         (mac_tx_ctrl),
    .mac_tx_valid        (mac_tx_valid),
    .mac_tx_llid         (mac_tx_llid),
    .mac_tx_ready        (mac_tx_ready),
    .dba_report_valid    (dba_report_valid),
    .dba_report_ready    (dba_report_ready),
    .dba_report_llid     (dba_report_llid),
    .dba_report_register (dba_report_register),
    .dba_report_bitmap   (dba_report_bitmap),
    .dba_report_queue    (dba_report_queue),
    .dba_report_rtt      (dba_report_rtt),
    .dba_grant_valid     (dba_grant_valid),
    .dba_grant_ready     (dba_grant_ready),
    .dba_grant_llid      (dba_grant_llid),
    .dba_grant_start     (dba_grant_start),
    .dba_grant_length    (dba_grant_length),
    .dba_grant_flags     (dba_grant_flags),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_irq             (axi_irq)
  );

  // RESET SCHEDULE
  // Both resets are asserted from power-on, and each is released after its
  // own minimum. The resets alone come in mid-traffic, after that.
  int core_release;                             // last clk cycle that samples rst_n low
  int axi_release;                              // last clk cycle of an axi_aclk edge that samples axi_aresetn low
  int core_alone_from;
  int axi_alone_from;
  logic core_in_reset;
  logic axi_in_reset;

  initial begin
    core_release = RESET_CYCLES;
    axi_release = 2 * RESET_CYCLES;
    core_alone_from = (scenario == "core") ? CORE_RESET_AT : cycles + 1;
    axi_alone_from = (scenario == "axi") ? CORE_RESET_AT : cycles + 1;
  end

  always_comb begin
    core_in_reset = cycle < core_release
                    || (cycle >= core_alone_from && cycle < core_alone_from + RESET_CYCLES);
    axi_in_reset = cycle < axi_release
                   || (cycle >= axi_alone_from && cycle < axi_alone_from + 2 * RESET_CYCLES);
  end

  // Inputs change at the falling edge of clk, so every edge samples settled values.
  always @(negedge clk) begin
    rst_n <= !core_in_reset;
    axi_aresetn <= !axi_in_reset;
  end

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'hxx;
  end

  // BURST RECEIVER
  // The burst file is replayed from the end of each core reset. Data is
  // unknown whenever brx_valid is low, and every input is unknown until the
  // power-on reset ends.
  logic [135:0] brx_mem [0:16383];
  int brx_start;

  initial begin
    $readmemh(brx_file, brx_mem);
    if (brx_mem[0][132] !== 1'b0 && brx_mem[0][132] !== 1'b1) begin
      $display("RESET XCHECK %s FAIL: no burst words in %s", scenario, brx_file);
      $finish;
    end
  end

  always @(negedge clk) begin
    int index;
    if (cycle == core_release || cycle == core_alone_from + RESET_CYCLES) begin
      brx_start = cycle + 8;
    end
    index = cycle + 1 - brx_start + BRX_FIRST;
    if (cycle < core_release) begin
      brx_valid <= 1'bx;
      brx_data <= 'x;
    end else if (!core_in_reset && index >= 0 && index < 16384 && brx_mem[index][132] === 1'b1) begin
      brx_valid <= 1'b1;
      brx_data <= brx_mem[index][131:0];
    end else begin
      brx_valid <= 1'b0;
      brx_data <= idle;
    end
  end

  // MAC TRANSMIT
  // Idle words between frames of 64 to 200 bytes, every word offered with
  // valid. The LLID is unknown in words where no frame starts.
  localparam logic [127:0] IDLE_DATA = {16{8'h07}};
  int frame_left;                               // bytes of the frame after this word
  logic word_offered;
  logic [127:0] word_data;
  logic [15:0] word_ctrl;
  logic [15:0] word_llid;
  logic seen_mac_tx_ready;

  task automatic next_word();
    word_llid = idle[15:0];
    word_data = {$urandom, $urandom, $urandom, $urandom};
    word_ctrl = 16'h0000;
    if (frame_left >= 16) begin
      frame_left -= 16;
    end else if (frame_left >= 0) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane == frame_left) begin
          word_data[8 * lane +: 8] = 8'hFD;
          word_ctrl[lane] = 1'b1;
        end else if (lane > frame_left) begin
          word_data[8 * lane +: 8] = 8'h07;
          word_ctrl[lane] = 1'b1;
        end
      end
      frame_left = -1;
    end else if ($urandom % 4 == 0) begin
      word_llid = 16'($urandom % 8);
      word_ctrl = 16'h0001;
      word_data[7:0] = 8'hFB;
      word_data[55:8] = {6{8'h55}};
      word_data[63:56] = 8'hD5;
      frame_left = 64 + int'($urandom % 137) - 16;
    end else begin
      word_data = IDLE_DATA;
      word_ctrl = 16'hFFFF;
    end
  endtask

  always @(negedge clk) begin
    if (cycle < core_release) begin
      mac_tx_valid <= 1'bx;
      mac_tx_data <= 'x;
      mac_tx_ctrl <= 'x;
      mac_tx_llid <= 'x;
      word_offered = 1'b0;
      frame_left = -1;
    end else begin
      if (word_offered && seen_mac_tx_ready === 1'b1) begin
        word_offered = 1'b0;
      end
      if (!word_offered) begin
        next_word();
        word_offered = 1'b1;
      end
      mac_tx_valid <= 1'b1;
      mac_tx_data <= word_data;
      mac_tx_ctrl <= word_ctrl;
      mac_tx_llid <= word_llid;
    end
    seen_mac_tx_ready = mac_tx_ready;
  end

  // DBA
  // Grants for a few LLIDs, each held until taken; reports taken at random.
  logic seen_dba_grant_ready;

  always @(negedge clk) begin
    if (cycle < core_release) begin
      dba_grant_valid <= 1'bx;
      dba_grant_llid <= 'x;
      dba_grant_start <= 'x;
      dba_grant_length <= 'x;
      dba_grant_flags <= 'x;
      dba_report_ready <= 1'bx;
    end else begin
      if (dba_grant_valid !== 1'b1 || seen_dba_grant_ready === 1'b1) begin
        if (!core_in_reset && $urandom % 3 == 0) begin
          dba_grant_valid <= 1'b1;
          dba_grant_llid <= 16'($urandom % 8);
          dba_grant_start <= $urandom;
          dba_grant_length <= 16'(16 + $urandom % 200);
          dba_grant_flags <= 8'($urandom);
        end else begin
          dba_grant_valid <= 1'b0;
          dba_grant_llid <= idle[15:0];
          dba_grant_start <= idle[31:0];
          dba_grant_length <= idle[15:0];
          dba_grant_flags <= idle[7:0];
        end
      end
      dba_report_ready <= 1'($urandom);
    end
    seen_dba_grant_ready = dba_grant_ready;
  end

  // AXI4-LITE MASTER
  // A fixed list of accesses, one at a time, with the write address and data
  // in a random order and the response ready at random. Handshakes are judged
  // at the falling edge after each axi_aclk edge, from the outputs seen at the
  // falling edge before it.
  localparam int ACCESSES = 9;
  logic [11:0] access_address [ACCESSES];
  logic [31:0] access_data [ACCESSES];
  logic        access_write [ACCESSES];

  initial begin
    access_address = '{12'h02C, 12'h000, 12'h01C, 12'h024, 12'h410, 12'h0FC, 12'h030, 12'h048, 12'h028};
    access_data = '{32'h1F, 32'h0, 32'h12345678, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h1F};
    access_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
  end

  int access_index;
  logic address_sent;
  logic data_sent;
  logic response_seen;
  logic busy;
  logic seen_awready;
  logic seen_wready;
  logic seen_arready;
  logic seen_bvalid;
  logic seen_rvalid;

  task automatic axi_idle_inputs();
    axi_awvalid <= 1'b0;
    axi_awaddr <= idle[11:0];
    axi_wvalid <= 1'b0;
    axi_wdata <= idle[31:0];
    axi_wstrb <= idle[3:0];
    axi_arvalid <= 1'b0;
    axi_araddr <= idle[11:0];
  endtask

  always @(negedge clk) begin
    if (cycle % 2 == 1) begin
      seen_awready = axi_awready;
      seen_wready = axi_wready;
      seen_arready = axi_arready;
      seen_bvalid = axi_bvalid;
      seen_rvalid = axi_rvalid;
    end else if (cycle < axi_release) begin
      axi_awvalid <= 1'bx;
      axi_awaddr <= 'x;
      axi_wvalid <= 1'bx;
      axi_wdata <= 'x;
      axi_wstrb <= 'x;
      axi_arvalid <= 1'bx;
      axi_araddr <= 'x;
      axi_bready <= 1'bx;
      axi_rready <= 1'bx;
      busy = 1'b0;
      access_index = 0;
    end else if (axi_in_reset) begin
      axi_idle_inputs();
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      busy = 1'b0;
    end else begin
      if (busy) begin
        if (axi_awvalid === 1'b1 && seen_awready === 1'b1) address_sent = 1'b1;
        if (axi_arvalid === 1'b1 && seen_arready === 1'b1) address_sent = 1'b1;
        if (axi_wvalid === 1'b1 && seen_wready === 1'b1) data_sent = 1'b1;
        if (axi_bready === 1'b1 && seen_bvalid === 1'b1) response_seen = 1'b1;
        if (axi_rready === 1'b1 && seen_rvalid === 1'b1) response_seen = 1'b1;
        if (response_seen) begin
          busy = 1'b0;
          access_index = (access_index + 1) % ACCESSES;
        end
      end
      if (!busy && $urandom % 4 == 0) begin
        busy = 1'b1;
        address_sent = 1'b0;
        data_sent = !access_write[access_index];
        response_seen = 1'b0;
      end
      axi_idle_inputs();
      if (busy && access_write[access_index]) begin
        if (!address_sent && (data_sent || $urandom % 2 == 0)) begin
          axi_awvalid <= 1'b1;
          axi_awaddr <= access_address[access_index];
        end
        if (!data_sent && (address_sent || $urandom % 2 == 0)) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= access_data[access_index];
          axi_wstrb <= 4'hF;
        end
      end else if (busy && !address_sent) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= access_address[access_index];
      end
      axi_bready <= 1'($urandom);
      axi_rready <= 1'($urandom);
    end
  end

  // CHECKS
  // Each control output is judged in every cycle from a few cycles after
  // its domain's power-on reset ends. The response codes count only while
  // their valid is high.
  localparam int CORE_OUTPUTS = 11;
  localparam int AXI_OUTPUTS = 11;

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [AXI_OUTPUTS-1:0] axi_outputs;
  int core_unknown [CORE_OUTPUTS];
  int core_first [CORE_OUTPUTS];
  int axi_unknown [AXI_OUTPUTS];
  int axi_first [AXI_OUTPUTS];
  int core_checked;
  int axi_checked;
  int unknown_after_alone;

  assign core_outputs = {scan_out[6:0], dba_grant_ready, dba_report_valid, mac_tx_ready, mac_rx_valid};
  assign axi_outputs = {scan_out[7],
                        axi_rvalid === 1'b1 ? axi_rresp : 2'b00,
                        axi_bvalid === 1'b1 ? axi_bresp : 2'b00,
                        axi_irq, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready};

  function automatic string core_name(input int index);
    case (index)
      0: return "mac_rx_valid";
      1: return "mac_tx_ready";
      2: return "dba_report_valid";
      3: return "dba_grant_ready";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  function automatic string axi_name(input int index);
    case (index)
      0: return "axi_awready";
      1: return "axi_wready";
      2: return "axi_bvalid";
      3: return "axi_arready";
      4: return "axi_rvalid";
      5: return "axi_irq";
      6: return "axi_bresp[0]";
      7: return "axi_bresp[1]";
      8: return "axi_rresp[0]";
      9: return "axi_rresp[1]";
      default: return "scan_out[7]";
    endcase
  endfunction

  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  initial begin
    core_checked = 0;
    axi_checked = 0;
    unknown_after_alone = 0;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      core_unknown[i] = 0;
      core_first[i] = -1;
    end
    for (int i = 0; i < AXI_OUTPUTS; i++) begin
      axi_unknown[i] = 0;
      axi_first[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (cycle >= core_release + SETTLE_CYCLES) begin
      core_checked++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (!known(core_outputs[i])) begin
          if (core_unknown[i] == 0) core_first[i] = cycle;
          core_unknown[i]++;
          if (cycle >= core_alone_from + RESET_CYCLES + SETTLE_CYCLES) unknown_after_alone++;
        end
      end
    end
    if (cycle >= axi_release + 2 * SETTLE_CYCLES) begin
      axi_checked++;
      for (int i = 0; i < AXI_OUTPUTS; i++) begin
        if (!known(axi_outputs[i])) begin
          if (axi_unknown[i] == 0) axi_first[i] = cycle;
          axi_unknown[i]++;
          if (cycle >= axi_alone_from + 2 * RESET_CYCLES + 2 * SETTLE_CYCLES) unknown_after_alone++;
        end
      end
    end
  end

  // ACTIVITY
  // Transfers seen at the ports, so that a run without traffic shows.
  int rx_pairs;
  int reports_taken;
  int grants_taken;
  int words_taken;
  int accesses_done;

  initial begin
    rx_pairs = 0;
    reports_taken = 0;
    grants_taken = 0;
    words_taken = 0;
    accesses_done = 0;
  end

  // A handshake at an edge pairs the inputs still driven at the falling edge
  // after it with the outputs seen at the falling edge before it.
  logic last_report_valid;
  logic last_grant_ready;
  logic last_tx_ready;
  logic last_bvalid;
  logic last_rvalid;

  always @(negedge clk) begin
    if (mac_rx_valid === 1'b1) rx_pairs++;
    if (last_report_valid === 1'b1 && dba_report_ready === 1'b1) reports_taken++;
    if (dba_grant_valid === 1'b1 && last_grant_ready === 1'b1) grants_taken++;
    if (mac_tx_valid === 1'b1 && last_tx_ready === 1'b1) words_taken++;
    if (cycle % 2 == 0 && ((axi_bready === 1'b1 && last_bvalid === 1'b1) || (axi_rready === 1'b1 && last_rvalid === 1'b1))) begin
      accesses_done++;
    end
    last_report_valid = dba_report_valid;
    last_grant_ready = dba_grant_ready;
    last_tx_ready = mac_tx_ready;
    last_bvalid = axi_bvalid;
    last_rvalid = axi_rvalid;
  end

  // REPORT
  initial begin
    int misses;
    wait (cycle == cycles);
    @(negedge clk);
    misses = 0;
    $display("reset_xcheck %s: rst_n low in cycles 1 to %0d, axi_aresetn low in cycles 1 to %0d",
             scenario, core_release, axi_release);
    if (scenario == "core") begin
      $display("reset_xcheck %s: rst_n alone low in cycles %0d to %0d", scenario,
               core_alone_from + 1, core_alone_from + RESET_CYCLES);
    end
    if (scenario == "axi") begin
      $display("reset_xcheck %s: axi_aresetn alone low in cycles %0d to %0d", scenario,
               axi_alone_from + 1, axi_alone_from + 2 * RESET_CYCLES);
    end
    $display("reset_xcheck %s: clk outputs checked in %0d cycles from cycle %0d, axi_aclk outputs in %0d cycles from cycle %0d",
             scenario, core_checked, core_release + SETTLE_CYCLES, axi_checked, axi_release + 2 * SETTLE_CYCLES);
    $display("reset_xcheck %s: traffic: %0d mac_rx pairs, %0d reports, %0d grants, %0d mac_tx words, %0d AXI accesses",
             scenario, rx_pairs, reports_taken, grants_taken, words_taken, accesses_done);
    $display("reset_xcheck %s: %-18s %8s %8s", scenario, "output", "unknown", "first");
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("reset_xcheck %s: %-18s %8d %8d", scenario, core_name(i), core_unknown[i], core_first[i]);
      if (core_unknown[i] > 0) misses++;
    end
    for (int i = 0; i < AXI_OUTPUTS; i++) begin
      $display("reset_xcheck %s: %-18s %8d %8d", scenario, axi_name(i), axi_unknown[i], axi_first[i]);
      if (axi_unknown[i] > 0) misses++;
    end
    if (scenario != "both") begin
      $display("reset_xcheck %s: %0d unknown output samples after the reset alone", scenario, unknown_after_alone);
    end
    if (misses == 0 && core_checked > 0 && axi_checked > 0) begin
      $display("RESET XCHECK %s PASS", scenario);
    end else begin
      $display("RESET XCHECK %s FAIL: %0d outputs unknown in some cycle", scenario, misses);
    end
    $finish;
  end

endmodule
