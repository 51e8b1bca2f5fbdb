// RGMII I/O cells around eth_core. TXD and TX_CTL leave from ODDRX1F on
// tx_clk and TXC from an ODDRX1F on tx_clk90, so TXC edges sit in the middle
// of each half-byte. Receive data is taken by IDDRX1F on rx_clk, low nibble on
// the rising edge.

module eth_top #(
  parameter int ROWS = itof_pkg::HEIGHT
) (
  input  logic             tx_clk,
  input  logic             tx_clk90,
  input  logic             tx_rst_n,
  input  logic             rx_clk,
  input  logic             rx_rst_n,

  output logic             rgmii_txc,
  output logic             rgmii_tx_ctl,
  output logic [3:0]       rgmii_txd,
  input  logic             rgmii_rx_ctl,
  input  logic [3:0]       rgmii_rxd,

  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][35:0] res_data,
  input  logic [3:0]       res_row_ready,
  input  logic [3:0]       res_end_flag,

  input  logic [3:0]       head_hold,
  output logic [3:0]       head_idle,
  output logic [3:0]       row_sent,
  output logic [3:0]       row_sent_invalid,
  output logic [3:0]       frame_sent,
  input  logic             phy_link_up,

  output logic             reg_req,
  output logic             reg_write,
  output logic [15:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ack,
  input  logic [31:0]      reg_rdata,
  input  logic [1:0]       reg_status,

  input  logic [47:0]      dev_mac,
  input  logic [31:0]      dev_ip,
  input  logic [47:0]      host_mac,
  input  logic [31:0]      host_ip,
  input  logic [15:0]      host_port,

  output logic [31:0]      stat_tx_frames,
  output logic [31:0]      stat_rx_frames,
  output logic [31:0]      stat_rx_errors,
  output logic [31:0]      stat_rx_status,

  output logic             rx_phase_step,
  output logic             rx_phase_earlier,
  output logic             rx_aligned
);

  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;

  // transmit cells
  ODDRX1F txc_cell (.SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  ODDRX1F tx_ctl_cell (.SCLK(tx_clk), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : txd_cells
    ODDRX1F data_cell (.SCLK(tx_clk), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(rgmii_txd[i]));
  end

  // receive cells
  IDDRX1F rx_ctl_cell (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : rxd_cells
    IDDRX1F data_cell (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  eth_core #(.ROWS(ROWS)) core (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .txd_rise       (txd_rise),
    .txd_fall       (txd_fall),
    .tx_ctl_rise    (tx_ctl_rise),
    .tx_ctl_fall    (tx_ctl_fall),
    .rxd_rise       (rxd_rise),
    .rxd_fall       (rxd_fall),
    .rx_ctl_rise    (rx_ctl_rise),
    .rx_ctl_fall    (rx_ctl_fall),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_row_ready  (res_row_ready),
    .res_end_flag   (res_end_flag),
    .head_hold      (head_hold),
    .head_idle      (head_idle),
    .row_sent       (row_sent),
    .row_sent_invalid (row_sent_invalid),
    .frame_sent     (frame_sent),
    .phy_link_up    (phy_link_up),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status),
    .dev_mac        (dev_mac),
    .dev_ip         (dev_ip),
    .host_mac       (host_mac),
    .host_ip        (host_ip),
    .host_port      (host_port),
    .stat_tx_frames (stat_tx_frames),
    .stat_rx_frames (stat_rx_frames),
    .stat_rx_errors (stat_rx_errors),
    .stat_rx_status (stat_rx_status),
    .rx_phase_step, .rx_phase_earlier, .rx_aligned
  );

endmodule
