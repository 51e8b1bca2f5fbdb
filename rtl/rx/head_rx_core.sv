// Receive logic of one head after the input gearboxes, with its crossing to mem and
// the link monitor. This is everything in the 150 MHz domain (training, deskew,
// framing, the row hold buffer and the write side of the sample FIFO) plus the mem
// side of the FIFO, the event synchronisers and the monitor that starts and stops the
// clock network. It has no I/O cells, so it can be placed and timed on its own.
module head_rx_core #(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        sclk,
  input  logic [3:0]  lane0_bits,
  input  logic [3:0]  lane1_bits,
  output logic        delay_loadn,
  output logic [1:0]  delay_move,
  output logic        rx_clk_mon,

  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        rx_enable,
  output logic        eclk_stop,
  output logic        clock_reset,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic        aligned,
  output logic        crc_error,
  output logic        row_malformed,
  output logic        retrain,
  output logic [9:0]  rx_level,
  output logic        overflow,
  output logic        link_up,
  output logic        link_lost,
  output logic        running
);

  // receive domain
  logic rx_arst_n;
  logic rx_rst_n;

  reset_sync rx_reset (.clk(sclk), .arst_n(rx_arst_n), .rst_n(rx_rst_n));

  // The measuring divider is held in reset with CLKDIVF, not with the
  // receive logic, so it runs while the monitor probes a lost head.
  logic [3:0] monitor;

  always_ff @(posedge sclk or posedge clock_reset)
    if (clock_reset)
      monitor <= '0;
    else
      monitor <= monitor + 1'b1;

  assign rx_clk_mon = monitor[3];

  logic       trained;
  logic       retrain_request;
  logic       rerun;
  logic       rerun_toggle;
  logic       byte_valid;
  logic [7:0] lane0_byte;
  logic [7:0] lane1_byte;
  logic       crc_toggle;
  logic       good_toggle;
  logic       malformed_toggle;
  logic       overflow_toggle;

  logic                wr_valid;
  logic                wr_ready;
  logic [35:0]         wr_data;

  head_rx_train train (
    .clk(sclk), .rst_n(rx_rst_n),
    .lane0_bits, .lane1_bits, .retrain(retrain_request),
    .delay_loadn, .delay_move, .trained, .rerun,
    .byte_valid, .lane0_byte, .lane1_byte);

  always_ff @(posedge sclk or negedge rx_rst_n)
    if (!rx_rst_n)
      rerun_toggle <= 1'b0;
    else if (rerun)
      rerun_toggle <= ~rerun_toggle;

  head_rx_framer framer (
    .clk(sclk), .rst_n(rx_rst_n),
    .trained, .byte_valid, .lane0_byte, .lane1_byte, .retrain(retrain_request),
    .wr_valid, .wr_ready, .wr_data,
    .crc_toggle, .good_toggle, .malformed_toggle, .overflow_toggle);

  // sample FIFO
  // 512 words in one EBR behind the hold buffer's EBR, so a reader that stops
  // for about 1,000 words (20 us at the 50 M words/s of a packet) loses
  // nothing. The read side is flushed when the head is lost and stays closed
  // while the receive domain is in reset, which the monitor asserts with every
  // flush and every mem reset, so the framer never sees a clear of its own. The
  // port is also gated with link_up, so not even the cycle of the loss
  // delivers a word.
  logic                fifo_valid;
  logic [DEPTH_LOG2:0] fifo_level;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) samples (
    .wr_clk(sclk), .wr_rst_n(rx_rst_n), .wr_flush(1'b0),
    .wr_valid, .wr_ready, .wr_data, .wr_level(),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_flush(link_lost),
    .rd_valid(fifo_valid), .rd_ready(out_ready && link_up), .rd_data(out_data), .rd_level(fifo_level));
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_valid = fifo_valid && link_up;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      rx_level <= '0;
    else
      rx_level <= 10'(fifo_level);

  // status in mem
  logic running_seen;
  logic crc_seen;
  logic good_seen;
  logic malformed_seen;
  logic rerun_seen;
  logic trained_seen;
  logic overflow_seen;
  logic crc_last;
  logic good_last;
  logic malformed_last;
  logic rerun_last;
  logic overflow_last;
  logic packet_good;
  logic watch;

  sync_bit running_sync  (.clk(mem_clk), .d(rx_rst_n),        .q(running_seen));
  sync_bit crc_sync      (.clk(mem_clk), .d(crc_toggle),      .q(crc_seen));
  sync_bit good_sync     (.clk(mem_clk), .d(good_toggle),     .q(good_seen));
  sync_bit malformed_sync (.clk(mem_clk), .d(malformed_toggle), .q(malformed_seen));
  sync_bit rerun_sync    (.clk(mem_clk), .d(rerun_toggle),    .q(rerun_seen));
  sync_bit trained_sync  (.clk(mem_clk), .d(trained),         .q(trained_seen));
  sync_bit overflow_sync (.clk(mem_clk), .d(overflow_toggle), .q(overflow_seen));

  // The toggles fall back to zero at every receive reset, which the monitor
  // asserts in the same edge that drops link_up, so the status is looked at
  // only while the link is up and the receive domain is seen out of reset.
  assign watch   = link_up && running_seen;
  assign running = running_seen;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      crc_last       <= 1'b0;
      good_last      <= 1'b0;
      malformed_last <= 1'b0;
      rerun_last     <= 1'b0;
      overflow_last  <= 1'b0;
      aligned        <= 1'b0;
      crc_error      <= 1'b0;
      row_malformed  <= 1'b0;
      retrain        <= 1'b0;
      packet_good    <= 1'b0;
      overflow       <= 1'b0;
    end else begin
      crc_last       <= crc_seen;
      good_last      <= good_seen;
      malformed_last <= malformed_seen;
      rerun_last     <= rerun_seen;
      overflow_last  <= overflow_seen;
      aligned        <= watch && trained_seen;
      crc_error      <= watch && crc_seen != crc_last;
      row_malformed  <= watch && malformed_seen != malformed_last;
      retrain        <= watch && rerun_seen != rerun_last;
      packet_good    <= watch && good_seen != good_last;
      if (!rx_enable)
        overflow <= 1'b0;
      else if (watch && overflow_seen != overflow_last)
        overflow <= 1'b1;
    end
  end

  // link monitor
  head_rx_monitor link_monitor (
    .clk(mem_clk), .rst_n(mem_rst_n), .enable(rx_enable),
    .clock_monitor(rx_clk_mon), .packet_bad(crc_error || row_malformed), .packet_good,
    .trained(watch && trained_seen),
    .eclk_stop, .clock_reset, .rx_arst_n, .link_up, .link_lost);

endmodule
