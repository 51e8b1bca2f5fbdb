`timescale 1ns/1ps
// One head from its LVDS pins to SDRAM, with a jump of the receive FIFO's write pointer
module rx_fifo_jump_tb;
  import itof_pkg::*;

  parameter int ROWS = 8;

  // +jump=write moves the write side's pointer, as a runt pulse on the head clock would.
  // +jump=sync moves mem's copy of it for +jump_clocks mem clocks, as a runt caught by the
  // synchroniser would. Either comes after +jump_after words have gone into the FIFO.
  string jump = "";
  int    jump_after = 0, jump_words = 64, jump_clocks = 1;
  real   max_us = 1500.0, drain_us = 100.0;

  initial begin
    void'($value$plusargs("jump=%s", jump));
    void'($value$plusargs("jump_after=%d", jump_after));
    void'($value$plusargs("jump_words=%d", jump_words));
    void'($value$plusargs("jump_clocks=%d", jump_clocks));
    void'($value$plusargs("max_us=%f", max_us));
    void'($value$plusargs("drain_us=%f", drain_us));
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

  logic              res_valid, res_row_ready, res_end_flag, mac_hold, mem_reset_n;
  logic [35:0]       res_data;
  logic [10:0]       result_level;
  logic [7:0]        status;
  logic [10:0][31:0] counters;

  itof_head #(.ROWS(ROWS)) dut (
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk(eth_clk),
    .mem_arst_n(arst_n), .proc_arst_n(arst_n), .eth_tx_arst_n(arst_n),
    .head_clk, .head_lane, .enable,
    .cfg(HEAD_CFG_RESET), .ofs_we(1'b0), .ofs_addr('0), .ofs_data('0), .ofs_commit(1'b0),
    .restart(1'b0),
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm,
    .res_valid, .res_ready(1'b1), .res_data, .res_row_ready, .res_end_flag, .mac_hold,
    .mac_idle(1'b1), .result_level,
    .status, .counters, .counter_clear('0), .mem_reset_n);

  sdram_model #(.T_AC(10.181), .T_OH(6.065)) memory (
    .clk(sd_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq), .ctrl_in_reset(!mem_reset_n));

  // pointer jump
  localparam int P = 10;

  function automatic logic [P-1:0] to_gray(logic [P-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [P-1:0] from_gray(logic [P-1:0] gray);
    logic [P-1:0] value;
    value[P-1] = gray[P-1];
    for (int i = P - 2; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  int           pushed = 0, popped = 0, jumps = 0;
  logic [P-1:0] jumped_to;

  always @(posedge dut.rx.core.samples.wr_clk)
    if (dut.rx.core.samples.wr_push)
      pushed <= pushed + 1;

  always @(posedge mem_clk)
    if (dut.rx.core.samples.rd_pop)
      popped <= popped + 1;

  // The last stage of each synchroniser is overwritten between two edges, so mem's logic
  // sees the jumped pointer for one clock and the next edge brings back the true one.
  event         overwrite_sync;
  logic [P-1:0] jumped_gray;
  int           quiet;

  for (genvar i = 0; i < P; i++) begin : sync_jump
    always @(overwrite_sync)
      dut.rx.core.samples.pointer_sync[i].wr_to_rd.chain[1] = jumped_gray[i];
  end

  initial begin
    wait (jump != "" && pushed >= jump_after);
    if (jump == "write") begin
      @(negedge dut.rx.core.samples.wr_clk);
      jumped_to = dut.rx.core.samples.wr_bin + P'(jump_words);
      dut.rx.core.samples.wr_bin       = jumped_to;
      dut.rx.core.samples.wr_gray      = to_gray(jumped_to);
      dut.rx.core.samples.wr_bin_plus  = jumped_to + 1'b1;
      dut.rx.core.samples.wr_gray_plus = to_gray(jumped_to + 1'b1);
    end else if (jump == "sync") begin
      // A jump seen while words are on their way is covered by them, so it waits until the
      // FIFO has been empty for eight clocks. A row is copied in without a break, so this
      // is always between rows.
      quiet = 0;
      while (quiet < 8) begin
        @(negedge mem_clk);
        quiet = dut.rx.core.samples.rd_valid || dut.rx.core.samples.wr_gray != dut.rx.core.samples.wr_gray_at_rd
                ? 0 : quiet + 1;
      end
      jumped_to = from_gray(dut.rx.core.samples.wr_gray_at_rd) + P'(jump_words);
      jumped_gray = to_gray(jumped_to);
      repeat (jump_clocks) begin
        -> overwrite_sync;
        @(negedge mem_clk);
      end
    end else begin
      $display("ERROR: no jump %s", jump);
      $finish;
    end
    jumps++;
    $display("JUMP %s at %0.3f ns after %0d words, pointer to %0d", jump, $realtime, pushed, jumped_to);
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

  // rows as the pipeline sends them, frame, row and invalid flag from each row start
  int results_file;

  initial results_file = $fopen("results.txt", "w");

  always @(posedge eth_clk)
    if (res_valid && res_data[35:32] == TAG_ROW_START)
      $fwrite(results_file, "RESULT %0d %0d %0d\n", res_data[31:16], res_data[12:5], res_data[0]);

  // end of the run, with the head's counters as the host would read them
  int losses = 0;

  always @(posedge mem_clk)
    if (dut.counting.events.link_loss)
      losses++;

  initial begin
    wait (link_ended);
    #(drain_us * 1000.0);
    $fclose(rows_file);
    $fclose(results_file);
    $display("rx_fifo_jump_tb jumps=%0d losses=%0d pushed=%0d popped=%0d packets=%0d link_losses=%0d retrains=%0d malformed=%0d",
             jumps, losses, pushed, popped, link_packets, counters[COUNT_LINK_LOSSES], counters[COUNT_RETRAINS],
             counters[COUNT_ROWS_MALFORMED]);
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
