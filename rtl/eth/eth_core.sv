// Gigabit MAC between the RGMII I/O cells and the rest of the image. The
// receive side runs on eth_rx and only queues register and ARP requests, and
// everything else runs on eth_tx. Three crossings join them: the request queue
// (cdc_fifo), the device address (tx to rx) and the receive counters with the
// eye search state (rx to tx). The last two are cdc_handshake transfers
// repeated back to back, and their destination registers are used directly as
// copies at most a few cycles old.

module eth_core #(
  parameter int ROWS = itof_pkg::HEIGHT
) (
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             rx_clk,
  input  logic             rx_rst_n,

  output logic [3:0]       txd_rise,
  output logic [3:0]       txd_fall,
  output logic             tx_ctl_rise,
  output logic             tx_ctl_fall,
  input  logic [3:0]       rxd_rise,
  input  logic [3:0]       rxd_fall,
  input  logic             rx_ctl_rise,
  input  logic             rx_ctl_fall,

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

  // Deep enough for 25 requests, and deep enough that cdc_fifo builds the
  // queue in block RAM, whose read address path is much shorter than the
  // distributed RAM one.
  localparam int QUEUE_DEPTH_LOG2 = 7;

  // device address to eth_rx
  logic        address_valid_rx;
  logic [79:0] address_data_rx;
  logic        address_known;

  cdc_handshake #(.WIDTH(80)) address_sync (
    .src_clk   (tx_clk),
    .src_rst_n (tx_rst_n),
    .src_valid (1'b1),
    .src_ready (),
    .src_taken (),
    .src_data  ({dev_mac, dev_ip}),
    .dst_clk   (rx_clk),
    .dst_rst_n (rx_rst_n),
    .dst_valid (address_valid_rx),
    .dst_data  (address_data_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n)
      address_known <= 1'b0;
    else if (address_valid_rx)
      address_known <= 1'b1;

  // receive
  logic                      queue_write_valid;
  logic                      queue_write_ready;
  logic [35:0]               queue_write_data;
  logic [QUEUE_DEPTH_LOG2:0] queue_write_level;
  logic [31:0]               rx_frames;
  logic [31:0]               rx_errors;

  eth_rx #(.QUEUE_DEPTH_LOG2(QUEUE_DEPTH_LOG2)) receiver (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .ctl_rise     (rx_ctl_rise),
    .ctl_fall     (rx_ctl_fall),
    .data_rise    (rxd_rise),
    .data_fall    (rxd_fall),
    .config_valid (address_known),
    .config_mac   (address_data_rx[79:32]),
    .config_ip    (address_data_rx[31:0]),
    .queue_valid  (queue_write_valid),
    .queue_ready  (queue_write_ready),
    .queue_data   (queue_write_data),
    .queue_level  (queue_write_level),
    .frames       (rx_frames),
    .errors       (rx_errors)
  );

  // receive eye search, steps PLL 4
  logic       rx_resumed;
  logic [2:0] rx_search_step;
  logic [8:0] rx_phase;

  eth_rx_align receive_align (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .ctl           (rx_ctl_rise),
    .frames_lsb    (rx_frames[0]),
    .errors_lsb    (rx_errors[0]),
    .phase_step    (rx_phase_step),
    .phase_earlier (rx_phase_earlier),
    .aligned       (rx_aligned),
    .resumed       (rx_resumed),
    .search_step   (rx_search_step),
    .phase         (rx_phase)
  );

  // request queue
  logic                      queue_read_valid;
  logic                      queue_read_ready;
  logic [35:0]               queue_read_data;

  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(QUEUE_DEPTH_LOG2)) request_queue (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_flush (1'b0),
    .wr_valid (queue_write_valid),
    .wr_ready (queue_write_ready),
    .wr_data  (queue_write_data),
    .wr_level (queue_write_level),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_flush (1'b0),
    .rd_valid (queue_read_valid),
    .rd_ready (queue_read_ready),
    .rd_data  (queue_read_data),
    .rd_level ()
  );

  // receive counters and search state to eth_tx
  logic        snapshot_arrived;
  logic [31:0] snapshot_frames;
  logic [31:0] snapshot_errors;
  logic [8:0]  snapshot_phase;
  logic [2:0]  snapshot_step;
  logic        snapshot_resumed;
  logic        snapshot_aligned;

  cdc_handshake #(.WIDTH(78)) counters_sync (
    .src_clk   (rx_clk),
    .src_rst_n (rx_rst_n),
    .src_valid (1'b1),
    .src_ready (),
    .src_taken (),
    .src_data  ({rx_frames, rx_errors, rx_phase, rx_search_step, rx_resumed, rx_aligned}),
    .dst_clk   (tx_clk),
    .dst_rst_n (tx_rst_n),
    .dst_valid (snapshot_arrived),
    .dst_data  ({snapshot_frames, snapshot_errors, snapshot_phase, snapshot_step, snapshot_resumed,
                 snapshot_aligned})
  );

  // The copies read 0 from the time eth_tx sees eth_rx in reset until a snapshot
  // taken after the reset has arrived, because the handshake would otherwise keep
  // showing the last values from before the reset.
  logic rx_running;
  logic snapshot_current;

  sync_bit rx_reset_sync (.clk(tx_clk), .d(rx_rst_n), .q(rx_running));

  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n)
      snapshot_current <= 1'b0;
    else if (!rx_running)
      snapshot_current <= 1'b0;
    else if (snapshot_arrived)
      snapshot_current <= 1'b1;

  assign stat_rx_frames = snapshot_current ? snapshot_frames : '0;
  assign stat_rx_errors = snapshot_current ? snapshot_errors : '0;
  assign stat_rx_status = snapshot_current ? {{7{snapshot_phase[8]}}, snapshot_phase, 9'b0,
                                              snapshot_step, 2'b0, snapshot_resumed,
                                              snapshot_aligned}
                                           : '0;

  // register port
  logic        reply_pending;
  logic        reply_arp;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [15:0] reply_seq;
  logic [7:0]  reply_op;
  logic [7:0]  reply_status;
  logic [15:0] reply_addr;
  logic [31:0] reply_data;
  logic        reply_taken;
  logic        header_setup;
  logic        bus_start;

  eth_regport register_port (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .queue_valid   (queue_read_valid),
    .queue_ready   (queue_read_ready),
    .queue_data    (queue_read_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_status    (reg_status),
    .reply_pending (reply_pending),
    .reply_arp     (reply_arp),
    .reply_mac     (reply_mac),
    .reply_ip      (reply_ip),
    .reply_port    (reply_port),
    .reply_seq     (reply_seq),
    .reply_op      (reply_op),
    .reply_status  (reply_status),
    .reply_addr    (reply_addr),
    .reply_data    (reply_data),
    .reply_taken   (reply_taken),
    .bus_hold      (header_setup),
    .bus_start     (bus_start)
  );

  // transmit
  logic [7:0] tx_byte;
  logic       tx_enable;
  logic       tx_error;

  eth_tx #(.ROWS(ROWS)) transmitter (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_row_ready (res_row_ready),
    .res_end_flag  (res_end_flag),
    .head_hold     (head_hold),
    .head_idle     (head_idle),
    .row_sent      (row_sent),
    .row_sent_invalid (row_sent_invalid),
    .frame_sent    (frame_sent),
    .link_up       (phy_link_up),
    .reply_pending (reply_pending),
    .reply_arp     (reply_arp),
    .reply_mac     (reply_mac),
    .reply_ip      (reply_ip),
    .reply_port    (reply_port),
    .reply_seq     (reply_seq),
    .reply_op      (reply_op),
    .reply_status  (reply_status),
    .reply_addr    (reply_addr),
    .reply_data    (reply_data),
    .reply_taken   (reply_taken),
    .bus_busy      (reg_req || bus_start),
    .header_setup  (header_setup),
    .dev_mac       (dev_mac),
    .dev_ip        (dev_ip),
    .host_mac      (host_mac),
    .host_ip       (host_ip),
    .host_port     (host_port),
    .tx_byte       (tx_byte),
    .tx_enable     (tx_enable),
    .tx_error      (tx_error),
    .frames        (stat_tx_frames)
  );

  // A frame cut by a reset of eth_tx ends with one byte of TX_ER (TX_CTL
  // high, then low), so the host sees an error and not only a short frame.
  // The flop that remembers the frame has no reset, because it must keep
  // its value across the reset edge.
  logic enable_before;
  logic cut;

  initial enable_before = 1'b0;

  always_ff @(posedge tx_clk)
    enable_before <= tx_enable;

  assign cut = !tx_rst_n && enable_before;

  assign txd_rise    = tx_byte[3:0];
  assign txd_fall    = tx_byte[7:4];
  assign tx_ctl_rise = tx_enable || cut;
  assign tx_ctl_fall = tx_enable ^ tx_error;

endmodule
