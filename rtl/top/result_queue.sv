// Result FIFO of one head, from the pipeline in proc to the MAC in eth_tx, with its two
// eth_tx stages and the row-ready flag. Beside the words, a small queue carries the invalid
// flag of every row end, so the MAC knows a row's flag when it builds the header, before it
// reads the row end. A row end enters both FIFOs in the same clock or waits, and both take
// the same resets and flush, so the flag queue holds the flags of the row ends not yet taken.
module result_queue (
  input  logic        proc_clk,
  input  logic        proc_rst_n,
  input  logic        flush,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [35:0] in_data,
  output logic [10:0] write_level,

  input  logic        eth_clk,
  input  logic        eth_rst_n,
  input  logic        stage_clear,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic        row_ready,
  output logic        end_flag,
  output logic [10:0] queued
);
  import itof_pkg::*;

  // stage reset, also taken by the restart's clear
  logic stage_rst_n;

  (* keep *) always_ff @(posedge eth_clk or negedge eth_rst_n)
    if (!eth_rst_n) stage_rst_n <= 1'b0;
    else            stage_rst_n <= !stage_clear;

  // write side, a row end goes into both FIFOs at once
  logic is_end, words_ready, flags_ready;

  assign is_end   = in_data[35:32] == TAG_ROW_END;
  assign in_ready = words_ready && (flags_ready || !is_end);

  logic        words_valid, words_pop;
  logic [35:0] words_data;
  logic [10:0] words_level;

  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) results (
    .wr_clk(proc_clk), .wr_rst_n(proc_rst_n), .wr_flush(flush),
    .wr_valid(in_valid && (flags_ready || !is_end)), .wr_ready(words_ready), .wr_data(in_data),
    .wr_level(write_level),
    .rd_clk(eth_clk), .rd_rst_n(eth_rst_n), .rd_flush(1'b0),
    .rd_valid(words_valid), .rd_ready(words_pop), .rd_data(words_data), .rd_level(words_level)
  );

  // Eight flags are more than the row ends that 1,024 words can hold, so the queue
  // never holds a row end back.
  logic flags_valid, flags_data, flag_taken;

  cdc_fifo #(.WIDTH(1), .DEPTH_LOG2(3)) end_flags (
    .wr_clk(proc_clk), .wr_rst_n(proc_rst_n), .wr_flush(flush),
    .wr_valid(in_valid && is_end && words_ready), .wr_ready(flags_ready), .wr_data(in_data[0]),
    .wr_level(),
    .rd_clk(eth_clk), .rd_rst_n(eth_rst_n), .rd_flush(1'b0),
    .rd_valid(flags_valid), .rd_ready(flag_taken), .rd_data(flags_data), .rd_level()
  );

  // Two stages, the second placed beside the MAC, whose ready comes from its state.
  logic [1:0]  staged_far, staged_near;
  logic [2:0]  staged;
  logic        mid_valid, mid_ready;
  logic [35:0] mid_data;

  stream_register results_stage (
    .clk(eth_clk), .rst_n(stage_rst_n),
    .in_valid(words_valid), .in_ready(words_pop), .in_data(words_data),
    .out_valid(mid_valid), .out_ready(mid_ready), .out_data(mid_data),
    .occupancy(staged_far)
  );

  stream_register results_mac_stage (
    .clk(eth_clk), .rst_n(stage_rst_n),
    .in_valid(mid_valid), .in_ready(mid_ready), .in_data(mid_data),
    .out_valid, .out_ready, .out_data,
    .occupancy(staged_near)
  );

  assign staged = 3'(staged_far) + 3'(staged_near);

  // A row end's flag leaves the queue as the MAC takes that row end, also when the MAC
  // skips it in front of a row start.
  logic taken;

  assign taken      = out_valid && out_ready;
  assign flag_taken = taken && out_data[35:32] == TAG_ROW_END;

  // row ready for the MAC, two clocks behind the FIFO
  // The level and the staged count are registered before the sum, for timing. Only the
  // MAC's own reads can lower the sum, so the flag stays low for two clocks after a read
  // and never shows a row that is no longer there. The row's flag is registered with it.
  logic [10:0] level_q;
  logic [2:0]  staged_q;
  logic        taken_q;

  always_ff @(posedge eth_clk) begin
    level_q   <= words_level;
    staged_q  <= staged;
    taken_q   <= taken;
    row_ready <= level_q + 11'(staged_q) >= 11'(WIDTH + 2) && flags_valid && !taken_q && !taken;
    end_flag  <= flags_valid && flags_data;
    queued    <= level_q + 11'(staged_q);
  end

`ifndef SYNTHESIS
  always_ff @(posedge eth_clk) begin
    if (eth_rst_n && row_ready && words_valid && words_level + 11'(staged) < 11'(WIDTH + 2))
      $error("result_queue: row ready shown with %0d words held", words_level + 11'(staged));
    if (eth_rst_n && flag_taken && flags_valid && flags_data != out_data[0])
      $error("result_queue: row end flag %b taken against queued flag %b", out_data[0], flags_data);
  end
`endif

endmodule
