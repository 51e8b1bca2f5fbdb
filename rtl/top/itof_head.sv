// One head's chain from its LVDS pins to the eth_tx side of its result FIFO.
// The receiver, calibration and SDRAM channel run on mem, the pipeline on proc, and
// three reset-bridged FIFOs carry rows between them and toward the MAC. Each domain has
// a reset of its own, and head_restart clears this head alone on a restart or a lost link.
module itof_head #(
  parameter int ROWS = itof_pkg::HEIGHT
) (
  input  logic mem_clk, input logic mem_ext_clk, input logic proc_clk, input logic eth_tx_clk,
  input  logic mem_arst_n, input logic proc_arst_n, input logic eth_tx_arst_n,

  input  logic       head_clk,
  input  logic [1:0] head_lane,
  input  logic       enable,          // eth_tx level, the head is powered and out of reset

  input  itof_pkg::head_cfg_t cfg,
  input  logic        ofs_we, input logic [9:0] ofs_addr, input logic [11:0] ofs_data,
  input  logic        ofs_commit,
  input  logic        restart,

  output logic        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n,
  output logic [1:0]  sd_ba, output logic [11:0] sd_a, inout wire [31:0] sd_dq,
  output logic [3:0]  sd_dqm,

  output logic        res_valid, input logic res_ready, output logic [35:0] res_data,
  output logic        res_row_ready,
  output logic        res_end_flag,
  output logic        mac_hold,
  input  logic        mac_idle,
  output logic [10:0] result_level,

  output logic [7:0]        status,
  output logic [10:0][31:0] counters,
  input  logic [10:0]       counter_clear,
  output logic              mem_reset_n
);
  import itof_pkg::*;

  // local resets
  logic mem_rst_n, proc_rst_n, eth_tx_rst_n;
  logic proc_arst_local_n;

`ifndef SYNTHESIS
  // Testbench hook: +proc_reset_us=<t> holds proc in reset from t for +proc_reset_len_us
  // (default 20 us), as a proc PLL losing lock would. Times are counted in mem clocks.
  logic   test_proc_reset;
  real    test_reset_at, test_reset_length;
  longint test_mem_clocks;

  initial begin
    test_proc_reset = 1'b0;
    test_mem_clocks = 0;
    test_reset_at = -1.0;
    test_reset_length = 20.0;
    void'($value$plusargs("proc_reset_us=%f", test_reset_at));
    void'($value$plusargs("proc_reset_len_us=%f", test_reset_length));
  end

  always @(posedge mem_clk) begin
    test_mem_clocks <= test_mem_clocks + 1;
    test_proc_reset <= test_reset_at >= 0.0 && real'(test_mem_clocks) >= test_reset_at * 133.333
                       && real'(test_mem_clocks) < (test_reset_at + test_reset_length) * 133.333;
  end

  assign proc_arst_local_n = proc_arst_n && !test_proc_reset;

  // the mem counters at the end of a run, for the testbench log
  final
    $display("itof_head: %m counters %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5],
             counters[6], counters[7], counters[8], counters[9], counters[10]);
`else
  assign proc_arst_local_n = proc_arst_n;
`endif

  reset_sync reset_mem    (.clk(mem_clk),    .arst_n(mem_arst_n),        .rst_n(mem_rst_n));
  reset_sync reset_proc   (.clk(proc_clk),   .arst_n(proc_arst_local_n), .rst_n(proc_rst_n));
  reset_sync reset_eth_tx (.clk(eth_tx_clk), .arst_n(eth_tx_arst_n),     .rst_n(eth_tx_rst_n));

  assign mem_reset_n = mem_rst_n;

  // One release flop per unit, kept apart so the placer can put each beside its
  // unit. They all leave reset on the same edge, one clock after the head. The
  // keep attribute stops synthesis from merging equal flops across units and heads.
  // The pipeline's and the write-back stage's flops also take the restart's clears, and
  // result_queue keeps the release flop of the result stages.
  logic rx_rst_n, cal_rst_n, memory_rst_n, pipe_rst_n, write_back_rst_n;
  logic pipe_clear, write_back_clear, stage_clear;

  (* keep *) always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) rx_rst_n <= 1'b0;
    else            rx_rst_n <= 1'b1;

  (* keep *) always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) cal_rst_n <= 1'b0;
    else            cal_rst_n <= 1'b1;

  (* keep *) always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) memory_rst_n <= 1'b0;
    else            memory_rst_n <= 1'b1;

  (* keep *) always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) write_back_rst_n <= 1'b0;
    else            write_back_rst_n <= !write_back_clear;

  (* keep *) always_ff @(posedge proc_clk or negedge proc_rst_n)
    if (!proc_rst_n) pipe_rst_n <= 1'b0;
    else             pipe_rst_n <= !pipe_clear;

  logic        rx_fifo_valid, rx_fifo_ready, rx_valid, rx_ready, cal_valid, cal_ready;
  logic [35:0] rx_fifo_data;
  logic [35:0] rx_data, cal_data;
  head_cfg_t   frame_cfg;
  logic        frame_cfg_valid;
  logic [15:0] frame_cfg_frame;
  logic        rd_valid, rd_ready, pipe_in_valid, pipe_in_ready;
  logic [35:0] rd_data, pipe_in_data;
  logic        wb_valid, wb_ready, wb_mem_valid, wb_mem_ready;
  logic [35:0] wb_data, wb_mem_data;
  logic        fifo_pipe_valid, fifo_pipe_ready, fifo_wb_valid, fifo_wb_ready;
  logic [35:0] fifo_pipe_data, fifo_wb_data;
  logic        out_valid, out_ready;
  logic [35:0] out_data;
  logic        model_clear_req;
  logic        rx_clk_mon, aligned, crc_error, overflow, rebuilding, link_up, link_lost;
  logic        rx_running;
  logic        pipe_idle;
  logic [15:0] stat_wr_fifo_high;
  logic [31:0] stat_busy_cycles, stat_data_cycles;

  // restart signals in mem
  logic        rx_hold, inject, inject_taken, restart_close, restart_done;
  logic        flush_request, flush_done, abandon, abandoning;
  logic        write_idle, write_stall;
  logic [10:0] write_level;
  logic        frame_opened, frame_dropped, frame_no_start, row_out_of_range;

  // receiver
  logic enable_mem, rx_enable, rx_enable_q;

  sync_bit enable_sync (.clk(mem_clk), .d(enable), .q(enable_mem));

  assign rx_enable = enable_mem && !rx_hold;

  logic       rx_retrain, rx_row_malformed;
  logic [9:0] rx_level;

  head_rx rx (
    .clk_pad(head_clk), .lane_pad(head_lane),
    .mem_clk, .mem_rst_n(rx_rst_n), .rx_enable,
    .out_valid(rx_fifo_valid), .out_ready(rx_fifo_ready), .out_data(rx_fifo_data),
    .rx_clk_mon, .aligned, .crc_error, .row_malformed(rx_row_malformed), .retrain(rx_retrain),
    .rx_level, .overflow, .link_up, .link_lost, .running(rx_running)
  );

  // A receive-domain reset that the monitor did not order shows as the domain going into
  // reset while the link is up. The restart treats it as a lost link.
  logic rx_running_q, rx_dropped;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) rx_running_q <= 1'b0;
    else            rx_running_q <= rx_running;

  assign rx_dropped = rx_running_q && !rx_running && link_up;

  // Two stages, so that the calibration unit's ready, which is decoded from its held
  // word, only has to reach the stage placed beside it. A restart puts a failed row end
  // in front of them once the receive FIFO is closed, which ends the cut row.
  logic        rx_near_valid, rx_near_ready, rx_in_valid, rx_in_ready;
  logic [35:0] rx_near_data, rx_in_data;

  assign rx_in_valid   = inject || rx_fifo_valid;
  assign rx_in_data    = inject ? {TAG_ROW_END, 31'd0, 1'b1} : rx_fifo_data;
  assign rx_fifo_ready = rx_in_ready && !inject;
  assign inject_taken  = inject && rx_in_ready;

  stream_register rx_stage (
    .clk(mem_clk), .rst_n(cal_rst_n),
    .in_valid(rx_in_valid), .in_ready(rx_in_ready), .in_data(rx_in_data),
    .out_valid(rx_near_valid), .out_ready(rx_near_ready), .out_data(rx_near_data), .occupancy()
  );

  stream_register rx_cal_stage (
    .clk(mem_clk), .rst_n(cal_rst_n),
    .in_valid(rx_near_valid), .in_ready(rx_near_ready), .in_data(rx_near_data),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data), .occupancy()
  );

  // calibration and packing
  logic        cal_out_valid, cal_out_ready;
  logic [35:0] cal_out_data;

  tap_cal_pack cal (
    .clk(mem_clk), .rst_n(cal_rst_n),
    .in_valid(rx_valid), .in_ready(rx_ready), .in_data(rx_data),
    .out_valid(cal_out_valid), .out_ready(cal_out_ready), .out_data(cal_out_data),
    .cfg, .frame_cfg, .frame_cfg_valid, .frame_cfg_frame,
    .ofs_we, .ofs_addr, .ofs_data, .ofs_commit
  );

  // The SDRAM write FIFO's ready is decoded from its pointers, so it goes into a stage
  // first rather than into the calibration unit's output queue.
  stream_register cal_stage (
    .clk(mem_clk), .rst_n(cal_rst_n),
    .in_valid(cal_out_valid), .in_ready(cal_out_ready), .in_data(cal_out_data),
    .out_valid(cal_valid), .out_ready(cal_ready), .out_data(cal_data), .occupancy()
  );

  // Calibration holds no word once its ready shows with nothing offered, and its
  // pipeline is five clocks long, so quiet here means quiet for eight clocks.
  logic       rx_quiet, cal_quiet;
  logic [3:0] cal_quiet_count;

  assign rx_quiet = !rx_fifo_valid && !rx_near_valid && !rx_valid && rx_ready;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      cal_quiet_count <= '0;
    else if (!rx_quiet || cal_out_valid || cal_valid)
      cal_quiet_count <= '0;
    else if (cal_quiet_count != 4'd8)
      cal_quiet_count <= cal_quiet_count + 1'b1;

  assign cal_quiet = cal_quiet_count == 4'd8;

  // frame closing on a gap longer than a subframe period, or at the end of a restart
  localparam int GAP_CLOCKS = 400_000;   // 3.0 ms of mem

  logic [18:0] gap_count;
  logic        close_frame;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      gap_count   <= '0;
      close_frame <= 1'b0;
    end else begin
      close_frame <= restart_close || gap_count == 19'(GAP_CLOCKS - 1);
      if (rx_valid && rx_ready && rx_data[35:32] == TAG_ROW_START)
        gap_count <= '0;
      else if (gap_count != 19'(GAP_CLOCKS))
        gap_count <= gap_count + 1'b1;
    end

  // SDRAM channel
  sdram_head #(.ROWS(ROWS)) memory (
    .clk(mem_clk), .clk_ext(mem_ext_clk), .rst_n(memory_rst_n),
    .wr_valid(cal_valid), .wr_ready(cal_ready), .wr_data(cal_data),
    .frame_cfg, .frame_cfg_valid, .frame_cfg_frame, .model_clear_req, .close_frame,
    .flush_request, .flush_done, .abandon, .abandoning, .write_idle, .write_stall, .write_level,
    .frame_opened, .frame_dropped, .frame_no_start, .row_out_of_range,
    .rd_valid, .rd_ready, .rd_data,
    .wb_valid(wb_mem_valid), .wb_ready(wb_mem_ready), .wb_data(wb_mem_data),
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm,
    .stat_wr_fifo_high, .stat_busy_cycles, .stat_data_cycles
  );

  // mem to proc
  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) to_pipe (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_flush(1'b0),
    .wr_valid(rd_valid), .wr_ready(rd_ready), .wr_data(rd_data), .wr_level(),
    .rd_clk(proc_clk), .rd_rst_n(proc_rst_n), .rd_flush(1'b0),
    .rd_valid(fifo_pipe_valid), .rd_ready(fifo_pipe_ready), .rd_data(fifo_pipe_data), .rd_level()
  );

  // Block RAM data leaves the FIFO late in the cycle, so a register stage sits
  // between every FIFO and logic that decodes its words.
  stream_register to_pipe_stage (
    .clk(proc_clk), .rst_n(proc_rst_n),
    .in_valid(fifo_pipe_valid), .in_ready(fifo_pipe_ready), .in_data(fifo_pipe_data),
    .out_valid(pipe_in_valid), .out_ready(pipe_in_ready), .out_data(pipe_in_data),
    .occupancy()
  );

  // pixel pipeline
  pixel_pipe #(.ROWS(ROWS)) pipe (
    .clk(proc_clk), .rst_n(pipe_rst_n),
    .in_valid(pipe_in_valid), .in_ready(pipe_in_ready), .in_data(pipe_in_data),
    .wb_valid, .wb_ready, .wb_data,
    .res_valid(out_valid), .res_ready(out_ready), .res_data(out_data),
    .rebuilding, .idle(pipe_idle)
  );

  // proc to mem, model write-back
  logic       write_back_flush;
  logic [9:0] write_back_level;

  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) write_back (
    .wr_clk(proc_clk), .wr_rst_n(proc_rst_n), .wr_flush(write_back_flush),
    .wr_valid(wb_valid), .wr_ready(wb_ready), .wr_data(wb_data), .wr_level(write_back_level),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_flush(1'b0),
    .rd_valid(fifo_wb_valid), .rd_ready(fifo_wb_ready), .rd_data(fifo_wb_data), .rd_level()
  );

  stream_register write_back_stage (
    .clk(mem_clk), .rst_n(write_back_rst_n),
    .in_valid(fifo_wb_valid), .in_ready(fifo_wb_ready), .in_data(fifo_wb_data),
    .out_valid(wb_mem_valid), .out_ready(wb_mem_ready), .out_data(wb_mem_data),
    .occupancy()
  );

  // proc to eth_tx, results and their row end flags
  logic        results_flush;
  logic [10:0] results_write_level;

  result_queue result_path (
    .proc_clk, .proc_rst_n, .flush(results_flush),
    .in_valid(out_valid), .in_ready(out_ready), .in_data(out_data), .write_level(results_write_level),
    .eth_clk(eth_tx_clk), .eth_rst_n(eth_tx_rst_n), .stage_clear,
    .out_valid(res_valid), .out_ready(res_ready), .out_data(res_data),
    .row_ready(res_row_ready), .end_flag(res_end_flag), .queued(result_level)
  );

  // head restart
  // The pipeline's reset flop is what the mem side watches, so a clear of the pipeline by
  // the restart itself is not taken for a proc reset.
  logic proc_in_reset;

  (* keep *) always_ff @(posedge proc_clk or negedge proc_rst_n)
    if (!proc_rst_n) proc_in_reset <= 1'b1;
    else             proc_in_reset <= 1'b0;

  head_restart #(.WIDTH(WIDTH)) restarter (
    .mem_clk, .mem_rst_n,
    .restart, .rx_dropped, .link_lost, .link_up, .rx_quiet, .cal_quiet, .write_idle,
    .rx_hold, .inject, .inject_taken, .close_frame(restart_close), .model_clear_req,
    .restart_done, .flush_request, .flush_done, .proc_in_reset, .abandon, .write_back_clear,
    .proc_clk, .proc_rst_n, .pipe_idle,
    .to_pipe_empty(!fifo_pipe_valid && !pipe_in_valid),
    .write_back_level, .results_level(results_write_level),
    .pipe_clear, .write_back_flush, .results_flush,
    .eth_clk(eth_tx_clk), .eth_rst_n(eth_tx_rst_n),
    .queued(result_level), .mac_idle, .mac_hold, .stage_clear
  );

  // counters
  // A loss that the restart or a disabled head caused is not a link loss. The monitor
  // reports it a clock after it saw the receiver disabled.
  logic       malformed_pending;
  head_events_t events;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      rx_enable_q       <= 1'b0;
      malformed_pending <= 1'b0;
    end else begin
      rx_enable_q       <= rx_enable;
      malformed_pending <= rx_row_malformed && row_out_of_range;
    end

  always_comb begin
    events                = '0;
    events.frame_in       = frame_opened;
    events.crc_error      = crc_error;
    events.frame_dropped  = frame_dropped;
    events.frame_no_start = frame_no_start;
    events.link_loss      = link_lost && rx_enable_q && rx_enable;
    events.retrain        = rx_retrain;
    events.row_malformed  = rx_row_malformed || row_out_of_range || malformed_pending;
    events.sdram_stall    = write_stall;
    events.restart_done   = restart_done;
  end

  head_counters counting (
    .clk(mem_clk), .rst_n(mem_rst_n), .events,
    .rx_level, .write_level(write_level[10] ? 10'h3FF : write_level[9:0]),
    .clear(counter_clear), .counts(counters)
  );

  // status toward the register file, mem domain
  logic rebuilding_mem;

  sync_bit rebuilding_sync (.clk(mem_clk), .d(rebuilding), .q(rebuilding_mem));

  assign status = {4'd0, overflow, rebuilding_mem, aligned, link_up};

endmodule
