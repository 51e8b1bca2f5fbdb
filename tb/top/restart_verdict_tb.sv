`timescale 1ns/1ps
// One head from its LVDS pins to its result FIFO, restarted a set time after a packet's verdict
module restart_verdict_tb;
  import itof_pkg::*;

  parameter int ROWS = 8;

  // +restart_after=<n> restarts the head +restart_delay_ns=<t> after the n-th packet that
  // passed its checks (the receiver's verdict), counted from 1.
  int  restart_after = 0;
  real restart_delay_ns = 2000.0;
  real max_us = 4000.0;

  initial begin
    void'($value$plusargs("restart_after=%d", restart_after));
    void'($value$plusargs("restart_delay_ns=%f", restart_delay_ns));
    void'($value$plusargs("max_us=%f", max_us));
  end

  // clocks, mem_ext lagging mem as the PLL sets it
  logic mem_clk = 1'b0, mem_ext_clk = 1'b0, proc_clk = 1'b0, eth_clk = 1'b0;

  always #3.75 mem_clk = !mem_clk;
  initial begin
    #5.156;
    forever #3.75 mem_ext_clk = !mem_ext_clk;
  end
  always #(500.0 / 90.0) proc_clk = !proc_clk;
  always #4 eth_clk = !eth_clk;

  logic arst_n = 1'b0, enable = 1'b0;

  initial begin
    #200;
    arst_n = 1'b1;
    #200;
    enable = 1'b1;
  end

  // head
  logic       head_clk;
  logic [1:0] head_lane;
  logic       link_ended;
  int         link_packets;

  head_link #(.FILE("head0.link"), .DRIFT_PPM(150.0), .LANE1_SKEW_PS(250.0), .SEED(11))
    link (.clk(head_clk), .lane(head_lane), .ended(link_ended), .packets(link_packets));

  // head chain and its SDRAM
  wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [11:0] sd_a;
  wire [31:0] sd_dq;
  wire [3:0]  sd_dqm;

  logic              restart = 1'b0;
  logic              res_valid, res_ready, res_row_ready, res_end_flag, mac_hold, mac_idle;
  logic              mem_reset_n;
  logic [35:0]       res_data;
  logic [10:0]       result_level;
  logic [7:0]        status;
  logic [10:0][31:0] counters;

  itof_head #(.ROWS(ROWS)) dut (
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk(eth_clk),
    .mem_arst_n(arst_n), .proc_arst_n(arst_n), .eth_tx_arst_n(arst_n),
    .head_clk, .head_lane, .enable,
    .cfg(HEAD_CFG_RESET), .ofs_we(1'b0), .ofs_addr('0), .ofs_data('0), .ofs_commit(1'b0),
    .restart,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm,
    .res_valid, .res_ready, .res_data, .res_row_ready, .res_end_flag, .mac_hold,
    .mac_idle, .result_level,
    .status, .counters, .counter_clear('0), .mem_reset_n);

  sdram_model #(.T_AC(10.181), .T_OH(6.065)) memory (
    .clk(sd_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq), .ctrl_in_reset(!mem_reset_n));

  // restart after a verdict
  // A passed packet toggles good_toggle in the receive domain, at the end of the packet.
  int verdicts = 0;

  always @(dut.rx.core.good_toggle)
    if ($realtime > 0.0)
      verdicts++;

  initial begin
    wait (restart_after > 0 && verdicts >= restart_after);
    #(restart_delay_ns);
    @(posedge mem_clk);
    restart <= 1'b1;
    @(posedge mem_clk);
    restart <= 1'b0;
    $display("RESTART at %0.3f ns, %0.1f ns after verdict %0d", $realtime, restart_delay_ns, restart_after);
  end

  // rows as the subframe writer puts them into SDRAM
  // Each row is logged at its row end with whether its mask bit was set, and every word the
  // writer took for it.
  int rows_file;
  int row_words [$];

  initial rows_file = $fopen("rows.txt", "w");

  always @(posedge mem_clk) begin
    if (dut.memory.core.subframe_writer.state == 3'd0 && dut.memory.core.subframe_writer.head_row_start
        && dut.memory.core.subframe_writer.head_valid && !dut.memory.core.subframe_writer.in_row
        && dut.memory.core.subframe_writer.enable)
      row_words.delete();
    if (dut.memory.core.subframe_writer.state == 3'd3 && dut.memory.core.subframe_writer.take
        && dut.memory.core.subframe_writer.head_pop)
      row_words.push_back(int'(dut.memory.core.subframe_writer.head_data[31:0]));
    if (dut.memory.core.frames.row_end_ack) begin
      $fwrite(rows_file, "ROW %0d %0d %0d %0d %0d %0d", dut.memory.core.frames.row_frame,
              dut.memory.core.frames.row_sub, dut.memory.core.frames.row_index,
              dut.memory.core.frames.mask_write && dut.memory.core.frames.row_good,
              dut.memory.core.frames.row_good, row_words.size());
      foreach (row_words[i])
        $fwrite(rows_file, " %08h", row_words[i]);
      $fwrite(rows_file, "\n");
    end
  end

  // MAC stand-in
  // It starts a row only while row_ready shows and the head is not held, takes the flag
  // offered beside it for the header, and reads to the row end. Each row is logged with
  // its frame, row, header flag, row start and row end flags and length. Words in front of
  // a row start are skipped and counted.
  int   results_file;
  logic in_row = 1'b0;
  logic header_flag, start_flag;
  int   row_frame, row_index, row_length, strays = 0;

  initial results_file = $fopen("results.txt", "w");

  assign mac_idle  = !in_row;
  assign res_ready = in_row;

  always @(posedge eth_clk) begin
    if (!in_row) begin
      if (res_row_ready && !mac_hold && res_valid) begin
        in_row      <= 1'b1;
        header_flag <= res_end_flag;
        row_length  <= 0;
      end
    end else if (res_valid) begin
      row_length <= row_length + 1;
      if (row_length == 0 && res_data[35:32] != TAG_ROW_START) begin
        strays++;
        row_length <= 0;
        if (res_data[35:32] == TAG_ROW_END)
          in_row <= 1'b0;
      end else if (row_length == 0) begin
        row_frame  <= int'(res_data[31:16]);
        row_index  <= int'(res_data[12:5]);
        start_flag <= res_data[0];
        header_flag <= header_flag || res_data[0];
      end else if (res_data[35:32] == TAG_ROW_END) begin
        $fwrite(results_file, "RESULT %0d %0d %0d %0d %0d %0d\n", row_frame, row_index, header_flag,
                start_flag, res_data[0], row_length + 1);
        in_row <= 1'b0;
      end else if (res_data[35:32] != TAG_DATA) begin
        $fwrite(results_file, "CUT %0d %0d %0d\n", row_frame, row_index, row_length);
        in_row <= 1'b0;
      end
    end
  end

  // end of the run, once the last frame has left the pipeline
  int losses = 0;

  always @(posedge mem_clk)
    if (dut.counting.events.link_loss)
      losses++;

  initial begin
    wait (link_ended);
    #1000us;
    $fclose(rows_file);
    $fclose(results_file);
    $display("restart_verdict_tb verdicts=%0d losses=%0d strays=%0d packets=%0d", verdicts, losses,
             strays, link_packets);
    $finish;
  end

  initial begin
    #(max_us * 1000.0);
    $display("ERROR: run longer than %0.0f us", max_us);
    $fclose(rows_file);
    $fclose(results_file);
    $finish;
  end

endmodule
