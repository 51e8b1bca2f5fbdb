// Four-head iToF depth image: receivers, SDRAM channels, pixel pipelines and Ethernet.
// Each head runs its own chain from LVDS pins to its own 90 MHz pipeline. The heads meet
// only at the Ethernet MAC and the register file, and neither waits on a head clock.
module itof_top #(
  parameter int ROWS       = itof_pkg::HEIGHT,
  parameter int TIME_SCALE = 1
) (
  input  logic        clk25,

  // heads
  input  logic        head0_clk, input logic [1:0] head0_lane,
  input  logic        head1_clk, input logic [1:0] head1_lane,
  input  logic        head2_clk, input logic [1:0] head2_lane,
  input  logic        head3_clk, input logic [1:0] head3_lane,
  inout  wire         head0_scl, head0_sda, head1_scl, head1_sda,
  inout  wire         head2_scl, head2_sda, head3_scl, head3_sda,
  output logic        head0_trig, head1_trig, head2_trig, head3_trig,
  output logic        head0_illum_en, head1_illum_en, head2_illum_en, head3_illum_en,
  input  logic        head0_illum_fault_n, head1_illum_fault_n, head2_illum_fault_n, head3_illum_fault_n,
  output logic        head0_pwr_en, head1_pwr_en, head2_pwr_en, head3_pwr_en,
  output logic        head0_rst_n, head1_rst_n, head2_rst_n, head3_rst_n,

  // SDRAM channels
  output logic        sd0_clk, sd0_cke, sd0_cs_n, sd0_ras_n, sd0_cas_n, sd0_we_n,
  output logic [1:0]  sd0_ba, output logic [11:0] sd0_a, inout wire [31:0] sd0_dq, output logic [3:0] sd0_dqm,
  output logic        sd1_clk, sd1_cke, sd1_cs_n, sd1_ras_n, sd1_cas_n, sd1_we_n,
  output logic [1:0]  sd1_ba, output logic [11:0] sd1_a, inout wire [31:0] sd1_dq, output logic [3:0] sd1_dqm,
  output logic        sd2_clk, sd2_cke, sd2_cs_n, sd2_ras_n, sd2_cas_n, sd2_we_n,
  output logic [1:0]  sd2_ba, output logic [11:0] sd2_a, inout wire [31:0] sd2_dq, output logic [3:0] sd2_dqm,
  output logic        sd3_clk, sd3_cke, sd3_cs_n, sd3_ras_n, sd3_cas_n, sd3_we_n,
  output logic [1:0]  sd3_ba, output logic [11:0] sd3_a, inout wire [31:0] sd3_dq, output logic [3:0] sd3_dqm,

  // Ethernet PHY
  output logic        rgmii_txc, rgmii_tx_ctl, output logic [3:0] rgmii_txd,
  input  logic        rgmii_rxc, rgmii_rx_ctl, input logic [3:0] rgmii_rxd,
  output logic        phy_mdc, inout wire phy_mdio, output logic phy_rst_n,

  // configuration flash
  output logic        flash_cs_n, inout wire [3:0] flash_io
);
  import itof_pkg::*;

  // clocks
  logic mem_clk, mem_ext_clk, proc_clk, eth_tx_clk, eth_tx_clk90, eth_rx_clk;
  logic mem_locked, proc_locked, eth_tx_locked, eth_rx_locked;
  logic eth_rx_phase_step, eth_rx_phase_earlier, eth_rx_aligned;

  itof_clocks clocks (
    .clk25, .rgmii_rxc, .eth_rx_phase_step, .eth_rx_phase_earlier,
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk, .eth_tx_clk90, .eth_rx_clk,
    .mem_locked, .proc_locked, .eth_tx_locked, .eth_rx_locked
  );

  // resets
  // Each domain follows its own PLL, so the loss of one lock resets that domain alone and
  // the reset bridges of its crossings do the rest. eth_rx follows its PLL too, because
  // RXC stops whenever the Ethernet link is down. Each head releases its own copies of
  // mem, proc and eth_tx, so no reset net crosses the die.
  logic eth_tx_rst_n, eth_rx_rst_n;

  reset_sync reset_eth_tx (.clk(eth_tx_clk), .arst_n(eth_tx_locked), .rst_n(eth_tx_rst_n));
  reset_sync reset_eth_rx (.clk(eth_rx_clk), .arst_n(eth_rx_locked), .rst_n(eth_rx_rst_n));

  // register file
  logic        reg_req, reg_write, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic [47:0] dev_mac, host_mac;
  logic [31:0] dev_ip, host_ip;
  logic [15:0] host_port;
  logic [3:0]  head_enable;

  head_cfg_t [3:0]        head_cfg;
  logic [3:0]             ofs_we, ofs_commit, head_restart;
  logic [3:0][9:0]        ofs_addr;
  logic [3:0][11:0]       ofs_data;
  logic [3:0][7:0]        head_status;
  logic [3:0][10:0][31:0] head_counters;
  logic [3:0][10:0]       head_counter_clear;
  logic [3:0]             head_mem_rst_n;
  logic [3:0]             trig_run, trig_start, link_trained, head_ready;
  logic [3:0]             row_sent, row_sent_invalid, frame_sent;
  logic [3:0][10:0]       result_level;
  logic [3:0]             mac_hold, mac_idle;
  logic                   load_req, load_write, load_ack;
  logic [15:0]            load_addr;
  logic [31:0]            load_wdata;
  logic [1:0]             load_status;
  logic                   bus_req, bus_write, bus_ack, bus_tag, bus_ack_tag;
  logic [15:0]            bus_addr;
  logic [31:0]            bus_wdata, bus_rdata;
  logic [1:0]             bus_status;
  logic                   phy_link_up;
  logic [3:0]             calibration_loading;
  logic [31:0]            stat_tx_frames, stat_rx_frames, stat_rx_errors, stat_rx_status;

  ctrl_regs #(.HEADS(4)) regs (
    .clk(eth_tx_clk), .rst_n(eth_tx_rst_n),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .load_req, .load_write, .load_addr, .load_wdata, .load_ack, .load_status,
    .calibration_loading,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_tag, .bus_ack, .bus_rdata, .bus_status,
    .bus_ack_tag,
    .dev_mac, .dev_ip, .host_mac, .host_ip, .host_port, .head_enable, .trig_run, .trig_start,
    .rx_status(stat_rx_status), .rx_frames(stat_rx_frames), .rx_errors(stat_rx_errors),
    .mem_clk, .mem_rst_n(head_mem_rst_n),
    .head_cfg, .ofs_we, .ofs_addr, .ofs_data, .ofs_commit, .head_restart,
    .head_status, .head_counters, .head_counter_clear,
    .row_sent, .row_sent_invalid, .frame_sent, .result_level, .link_trained
  );

  // control unit
  logic [3:0] pwr_en, sensor_rst_n, trig, illum_en, illum_fault_n;
  logic [3:0] scl_oe, sda_oe, scl_in, sda_in;
  logic       flash_sck, flash_cs, mdc, mdio_oe, mdio_out, phy_reset_n;
  logic [3:0] flash_io_out, flash_io_oe;

  assign illum_fault_n = {head3_illum_fault_n, head2_illum_fault_n, head1_illum_fault_n,
                          head0_illum_fault_n};
  assign scl_in = {head3_scl, head2_scl, head1_scl, head0_scl};
  assign sda_in = {head3_sda, head2_sda, head1_sda, head0_sda};

  ctrl_unit #(.HEADS(4), .TIME_SCALE(TIME_SCALE)) control (
    .clk(eth_tx_clk), .rst_n(eth_tx_rst_n),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_tag, .bus_ack, .bus_rdata, .bus_status,
    .bus_ack_tag,
    .load_req, .load_write, .load_addr, .load_wdata, .load_ack, .load_status,
    .calibration_loading,
    .power_request(head_enable), .trig_run, .trig_start, .link_trained, .head_ready,
    .pwr_en, .sensor_rst_n, .trig, .illum_en, .illum_fault_n,
    .scl_oe, .sda_oe, .scl_in, .sda_in,
    .flash_sck, .flash_cs_n(flash_cs), .flash_io_out, .flash_io_oe, .flash_io_in(flash_io),
    .mdc, .mdio_oe, .mdio_out, .mdio_in(phy_mdio), .phy_rst_n(phy_reset_n), .phy_link_up
  );

  assign {head3_pwr_en, head2_pwr_en, head1_pwr_en, head0_pwr_en}         = pwr_en;
  assign {head3_rst_n, head2_rst_n, head1_rst_n, head0_rst_n}             = sensor_rst_n;
  assign {head3_trig, head2_trig, head1_trig, head0_trig}                 = trig;
  assign {head3_illum_en, head2_illum_en, head1_illum_en, head0_illum_en} = illum_en;

  // open-drain I2C
  assign head0_scl = scl_oe[0] ? 1'b0 : 1'bz;
  assign head0_sda = sda_oe[0] ? 1'b0 : 1'bz;
  assign head1_scl = scl_oe[1] ? 1'b0 : 1'bz;
  assign head1_sda = sda_oe[1] ? 1'b0 : 1'bz;
  assign head2_scl = scl_oe[2] ? 1'b0 : 1'bz;
  assign head2_sda = sda_oe[2] ? 1'b0 : 1'bz;
  assign head3_scl = scl_oe[3] ? 1'b0 : 1'bz;
  assign head3_sda = sda_oe[3] ? 1'b0 : 1'bz;

  // PHY management
  assign phy_mdc   = mdc;
  assign phy_mdio  = mdio_oe ? mdio_out : 1'bz;
  assign phy_rst_n = phy_reset_n;

  // flash, its clock through the configuration clock pin
  assign flash_cs_n = flash_cs;
  for (genvar b = 0; b < 4; b++) begin : flash_pin
    assign flash_io[b] = flash_io_oe[b] ? flash_io_out[b] : 1'bz;
  end

  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  // Ethernet
  logic [3:0]        res_valid, res_ready, res_row_ready, res_end_flag;
  logic [3:0][35:0]  res_data;

  eth_top #(.ROWS(ROWS)) eth (
    .tx_clk(eth_tx_clk), .tx_clk90(eth_tx_clk90), .tx_rst_n(eth_tx_rst_n),
    .rx_clk(eth_rx_clk), .rx_rst_n(eth_rx_rst_n),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd,
    .res_valid, .res_ready, .res_data, .res_row_ready, .res_end_flag,
    .head_hold(mac_hold), .head_idle(mac_idle), .row_sent, .row_sent_invalid, .frame_sent,
    .phy_link_up,
    .rx_phase_step(eth_rx_phase_step), .rx_phase_earlier(eth_rx_phase_earlier),
    .rx_aligned(eth_rx_aligned),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .dev_mac, .dev_ip, .host_mac, .host_ip, .host_port,
    .stat_tx_frames, .stat_rx_frames, .stat_rx_errors, .stat_rx_status
  );

  // heads
  itof_head #(.ROWS(ROWS)) head0 (
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk,
    .mem_arst_n(mem_locked), .proc_arst_n(proc_locked), .eth_tx_arst_n(eth_tx_locked),
    .head_clk(head0_clk), .head_lane(head0_lane), .enable(head_ready[0]),
    .cfg(head_cfg[0]), .ofs_we(ofs_we[0]), .ofs_addr(ofs_addr[0]), .ofs_data(ofs_data[0]),
    .ofs_commit(ofs_commit[0]), .restart(head_restart[0]),
    .sd_clk(sd0_clk), .sd_cke(sd0_cke), .sd_cs_n(sd0_cs_n), .sd_ras_n(sd0_ras_n),
    .sd_cas_n(sd0_cas_n), .sd_we_n(sd0_we_n), .sd_ba(sd0_ba), .sd_a(sd0_a),
    .sd_dq(sd0_dq), .sd_dqm(sd0_dqm),
    .res_valid(res_valid[0]), .res_ready(res_ready[0]), .res_data(res_data[0]),
    .res_row_ready(res_row_ready[0]), .res_end_flag(res_end_flag[0]),
    .mac_hold(mac_hold[0]), .mac_idle(mac_idle[0]), .result_level(result_level[0]),
    .status(head_status[0]), .counters(head_counters[0]),
    .counter_clear(head_counter_clear[0]), .mem_reset_n(head_mem_rst_n[0])
  );

  itof_head #(.ROWS(ROWS)) head1 (
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk,
    .mem_arst_n(mem_locked), .proc_arst_n(proc_locked), .eth_tx_arst_n(eth_tx_locked),
    .head_clk(head1_clk), .head_lane(head1_lane), .enable(head_ready[1]),
    .cfg(head_cfg[1]), .ofs_we(ofs_we[1]), .ofs_addr(ofs_addr[1]), .ofs_data(ofs_data[1]),
    .ofs_commit(ofs_commit[1]), .restart(head_restart[1]),
    .sd_clk(sd1_clk), .sd_cke(sd1_cke), .sd_cs_n(sd1_cs_n), .sd_ras_n(sd1_ras_n),
    .sd_cas_n(sd1_cas_n), .sd_we_n(sd1_we_n), .sd_ba(sd1_ba), .sd_a(sd1_a),
    .sd_dq(sd1_dq), .sd_dqm(sd1_dqm),
    .res_valid(res_valid[1]), .res_ready(res_ready[1]), .res_data(res_data[1]),
    .res_row_ready(res_row_ready[1]), .res_end_flag(res_end_flag[1]),
    .mac_hold(mac_hold[1]), .mac_idle(mac_idle[1]), .result_level(result_level[1]),
    .status(head_status[1]), .counters(head_counters[1]),
    .counter_clear(head_counter_clear[1]), .mem_reset_n(head_mem_rst_n[1])
  );

  itof_head #(.ROWS(ROWS)) head2 (
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk,
    .mem_arst_n(mem_locked), .proc_arst_n(proc_locked), .eth_tx_arst_n(eth_tx_locked),
    .head_clk(head2_clk), .head_lane(head2_lane), .enable(head_ready[2]),
    .cfg(head_cfg[2]), .ofs_we(ofs_we[2]), .ofs_addr(ofs_addr[2]), .ofs_data(ofs_data[2]),
    .ofs_commit(ofs_commit[2]), .restart(head_restart[2]),
    .sd_clk(sd2_clk), .sd_cke(sd2_cke), .sd_cs_n(sd2_cs_n), .sd_ras_n(sd2_ras_n),
    .sd_cas_n(sd2_cas_n), .sd_we_n(sd2_we_n), .sd_ba(sd2_ba), .sd_a(sd2_a),
    .sd_dq(sd2_dq), .sd_dqm(sd2_dqm),
    .res_valid(res_valid[2]), .res_ready(res_ready[2]), .res_data(res_data[2]),
    .res_row_ready(res_row_ready[2]), .res_end_flag(res_end_flag[2]),
    .mac_hold(mac_hold[2]), .mac_idle(mac_idle[2]), .result_level(result_level[2]),
    .status(head_status[2]), .counters(head_counters[2]),
    .counter_clear(head_counter_clear[2]), .mem_reset_n(head_mem_rst_n[2])
  );

  itof_head #(.ROWS(ROWS)) head3 (
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk,
    .mem_arst_n(mem_locked), .proc_arst_n(proc_locked), .eth_tx_arst_n(eth_tx_locked),
    .head_clk(head3_clk), .head_lane(head3_lane), .enable(head_ready[3]),
    .cfg(head_cfg[3]), .ofs_we(ofs_we[3]), .ofs_addr(ofs_addr[3]), .ofs_data(ofs_data[3]),
    .ofs_commit(ofs_commit[3]), .restart(head_restart[3]),
    .sd_clk(sd3_clk), .sd_cke(sd3_cke), .sd_cs_n(sd3_cs_n), .sd_ras_n(sd3_ras_n),
    .sd_cas_n(sd3_cas_n), .sd_we_n(sd3_we_n), .sd_ba(sd3_ba), .sd_a(sd3_a),
    .sd_dq(sd3_dq), .sd_dqm(sd3_dqm),
    .res_valid(res_valid[3]), .res_ready(res_ready[3]), .res_data(res_data[3]),
    .res_row_ready(res_row_ready[3]), .res_end_flag(res_end_flag[3]),
    .mac_hold(mac_hold[3]), .mac_idle(mac_idle[3]), .result_level(result_level[3]),
    .status(head_status[3]), .counters(head_counters[3]),
    .counter_clear(head_counter_clear[3]), .mem_reset_n(head_mem_rst_n[3])
  );

endmodule
