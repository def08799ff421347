// 10G-EPON OLT multipoint control and reconciliation port.
module mpcp #(
  parameter int EVAL_UNITS = 4
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // BURST RECEIVER
  input  logic [131:0] brx_data,
  input  logic         brx_valid,

  // DOWNSTREAM ENCODER
  output logic [127:0] denc_data,
  output logic [15:0]  denc_ctrl,

  // MAC RECEIVE
  output logic [127:0] mac_rx_data,
  output logic [15:0]  mac_rx_ctrl,
  output logic         mac_rx_valid,

  // MAC TRANSMIT
  input  logic [127:0] mac_tx_data,
  input  logic [15:0]  mac_tx_ctrl,
  input  logic         mac_tx_valid,
  input  logic [15:0]  mac_tx_llid,
  output logic         mac_tx_ready,

  // DBA REPORTS
  output logic         dba_report_valid,
  input  logic         dba_report_ready,
  output logic [15:0]  dba_report_llid,
  output logic         dba_report_register,
  output logic [7:0]   dba_report_bitmap,
  output logic [127:0] dba_report_queue,
  output logic [15:0]  dba_report_rtt,

  // DBA GRANTS
  input  logic         dba_grant_valid,
  output logic         dba_grant_ready,
  input  logic [15:0]  dba_grant_llid,
  input  logic [31:0]  dba_grant_start,
  input  logic [15:0]  dba_grant_length,
  input  logic [7:0]   dba_grant_flags,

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
  output logic         axi_irq
);

endmodule
