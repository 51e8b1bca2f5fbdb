// SDRAM channel of one head without its I/O cells.
//
// Three tagged streams meet here: subframe rows from the packer, model words
// written back by the pipeline and the processing stream read for it. Each
// write stream has a FIFO and a row writer, the row reader fills the read
// FIFO, and a fixed-priority arbiter hands their transfers to the command
// engine. Subframe writes always go first because a lost sample cannot be
// recovered. Model write-back goes ahead of reads once its FIFO is half full,
// so the pipeline is not held up by its own write-back. The reader asks for the
// downstream clear before a frame that starts a new model, and an abandon (proc
// reset) empties the read and write-back paths.
module sdram_core #(
  parameter int ROWS       = 240,
  parameter int T_RCD      = 3,
  parameter int T_WR       = 2,
  parameter int POWER_UP   = 13334,
  parameter int READ_EXTRA = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [35:0]         wr_data,

  input  itof_pkg::head_cfg_t frame_cfg,
  input  logic                frame_cfg_valid,
  input  logic [15:0]         frame_cfg_frame,
  input  logic                model_clear_req,
  input  logic                close_frame,

  output logic                flush_request,
  input  logic                flush_done,
  input  logic                abandon,
  output logic                abandoning,
  output logic                write_idle,
  output logic                write_stall,
  output logic [10:0]         write_level,
  output logic                frame_opened,
  output logic                frame_dropped,
  output logic                frame_no_start,
  output logic                row_out_of_range,

  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [35:0]         rd_data,

  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [35:0]         wb_data,

  output logic                pin_cke,
  output logic                pin_cs_n,
  output logic                pin_ras_n,
  output logic                pin_cas_n,
  output logic                pin_we_n,
  output logic [1:0]          pin_ba,
  output logic [11:0]         pin_a,
  output logic [3:0]          pin_dqm,
  output logic [31:0]         pin_dq_out,
  output logic                pin_dq_oe,
  input  logic [31:0]         pin_dq_in,

  output logic [15:0]         stat_wr_fifo_high,
  output logic [31:0]         stat_busy_cycles,
  output logic [31:0]         stat_data_cycles,
  output logic [15:0]         stat_frames_dropped
);

  import itof_pkg::*;

  // readiness
  logic engine_ready, frames_ready, ports_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ports_open <= 1'b0;
    else
      ports_open <= engine_ready && frames_ready;

  // input FIFO
  logic        subframe_in_ready, subframe_head_valid, subframe_pop, subframe_markers;
  logic        subframe_head_data, subframe_head_start, subframe_head_end;
  logic [35:0] subframe_head;
  logic [10:0] subframe_count;

  assign wr_ready = ports_open && subframe_in_ready;

  assign write_stall = wr_valid && ports_open && !subframe_in_ready;
  assign write_level = subframe_count;

  sdram_fifo subframe_fifo (
    .clk, .rst_n, .flush(1'b0),
    .in_valid(wr_valid && ports_open), .in_ready(subframe_in_ready), .in_data(wr_data),
    .out_valid(subframe_head_valid), .out_ready(subframe_pop), .out_data(subframe_head),
    .out_is_data(subframe_head_data), .out_is_row_start(subframe_head_start),
    .out_is_row_end(subframe_head_end),
    .count(subframe_count), .markers_present(subframe_markers)
  );

  // write-back FIFO
  logic        model_in_ready, model_head_valid, model_pop, model_markers;
  logic        model_head_data, model_head_start, model_head_end;
  logic [35:0] model_head;
  logic [10:0] model_count;

  assign wb_ready = ports_open && model_in_ready;

  logic drop_frames, drop_write_back, drop_reads;

  sdram_fifo model_fifo (
    .clk, .rst_n, .flush(drop_write_back),
    .in_valid(wb_valid && ports_open), .in_ready(model_in_ready), .in_data(wb_data),
    .out_valid(model_head_valid), .out_ready(model_pop), .out_data(model_head),
    .out_is_data(model_head_data), .out_is_row_start(model_head_start),
    .out_is_row_end(model_head_end),
    .count(model_count), .markers_present(model_markers)
  );

  // read FIFO
  logic        read_push, read_push_q;
  logic [35:0] read_word, read_word_q;

  // one register between the reader and the RAM
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_push_q <= 1'b0;
      read_word_q <= '0;
    end else begin
      read_push_q <= read_push && !drop_reads;
      read_word_q <= read_word;
    end
  logic [10:0] read_count;

  sdram_fifo read_fifo (
    .clk, .rst_n, .flush(drop_reads),
    .in_valid(read_push_q), .in_ready(), .in_data(read_word_q),
    .out_valid(rd_valid), .out_ready(rd_ready), .out_data(rd_data),
    .out_is_data(), .out_is_row_start(), .out_is_row_end(),
    .count(read_count), .markers_present()
  );

  // engine
  logic        engine_req_valid, engine_req_ready, engine_write, engine_source;
  logic [1:0]  engine_bank;
  logic [11:0] engine_row;
  logic [8:0]  engine_col;
  logic [3:0]  engine_bursts;
  logic        take, take_source, take_mask;
  logic [31:0] take_data;
  logic        read_valid;
  logic [31:0] read_data;
  logic        busy, data_cycle;

  sdram_engine #(.T_RCD(T_RCD), .T_WR(T_WR), .POWER_UP(POWER_UP), .READ_EXTRA(READ_EXTRA)) engine (
    .clk, .rst_n, .ready(engine_ready),
    .req_valid(engine_req_valid), .req_ready(engine_req_ready), .req_write(engine_write),
    .req_bank(engine_bank), .req_row(engine_row), .req_col(engine_col),
    .req_bursts(engine_bursts), .req_source(engine_source),
    .take, .take_source, .take_data, .take_mask,
    .read_valid, .read_data,
    .busy, .data_cycle,
    .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm,
    .pin_dq_out, .pin_dq_oe, .pin_dq_in
  );

  // frame bookkeeping
  logic        row_query, row_answer, row_accept, row_buffer;
  logic [15:0] row_frame;
  logic [2:0]  row_sub;
  logic [7:0]  row_index;
  logic        row_end, row_good, row_end_ack;
  logic        wb_end, wb_end_ack;
  logic [15:0] wb_frame;
  logic [7:0]  wb_row;
  logic [1:0]  buffer_waiting, buffer_clear;
  logic [1:0][15:0] buffer_frame;
  head_cfg_t [1:0]  buffer_cfg;
  logic [1:0][7:0]  buffer_released;
  logic        check_valid, check_buffer, check_done, check_good;
  logic [7:0]  check_row;
  logic        read_done, read_done_buffer, read_active;

  sdram_frames #(.ROWS(ROWS)) frames (
    .clk, .rst_n, .ready(frames_ready),
    .frame_cfg, .frame_cfg_valid, .frame_cfg_frame, .close_frame, .model_clear_req,
    .row_query, .row_frame, .row_sub, .row_index, .row_answer, .row_accept, .row_buffer,
    .row_end, .row_good, .row_end_ack,
    .wb_end, .wb_frame, .wb_row, .wb_end_ack,
    .buffer_waiting, .buffer_clear, .buffer_frame, .buffer_cfg, .buffer_released,
    .check_valid, .check_buffer, .check_row, .check_done, .check_good,
    .read_done, .read_done_buffer, .read_active, .drop_frames,
    .frames_dropped(stat_frames_dropped),
    .frame_opened, .frame_dropped, .frame_no_start, .row_out_of_range
  );

  // subframe writer
  logic        subframe_req, subframe_grant, subframe_mask;
  logic [1:0]  subframe_bank;
  logic [11:0] subframe_row;
  logic [8:0]  subframe_col;
  logic [3:0]  subframe_bursts;

  sdram_row_writer #(.MODEL(1'b0), .ROWS(ROWS)) subframe_writer (
    .clk, .rst_n, .enable(ports_open),
    .head_valid(subframe_head_valid), .head_data(subframe_head),
    .head_data_word(subframe_head_data), .head_row_start(subframe_head_start),
    .head_row_end(subframe_head_end), .head_pop(subframe_pop),
    .fifo_count(subframe_count), .markers_present(subframe_markers),
    .row_query, .row_frame, .row_sub, .row_index, .row_answer, .row_accept, .row_buffer,
    .row_end, .row_good, .row_end_ack,
    .req_valid(subframe_req), .req_grant(subframe_grant), .req_bank(subframe_bank),
    .req_row(subframe_row), .req_col(subframe_col), .req_bursts(subframe_bursts),
    .take(take && !take_source), .take_mask(subframe_mask),
    .drop(1'b0), .idle(write_idle)
  );

  // model writer
  logic        model_req, model_grant, model_mask;
  logic [1:0]  model_bank;
  logic [11:0] model_row;
  logic [8:0]  model_col;
  logic [3:0]  model_bursts;
  logic [2:0]  model_sub_unused;

  sdram_row_writer #(.MODEL(1'b1), .ROWS(ROWS)) model_writer (
    .clk, .rst_n, .enable(ports_open),
    .head_valid(model_head_valid), .head_data(model_head),
    .head_data_word(model_head_data), .head_row_start(model_head_start),
    .head_row_end(model_head_end), .head_pop(model_pop),
    .fifo_count(model_count), .markers_present(model_markers),
    .row_query(), .row_frame(wb_frame), .row_sub(model_sub_unused), .row_index(wb_row),
    .row_answer(1'b0), .row_accept(1'b0), .row_buffer(1'b0),
    .row_end(wb_end), .row_good(), .row_end_ack(wb_end_ack),
    .req_valid(model_req), .req_grant(model_grant), .req_bank(model_bank),
    .req_row(model_row), .req_col(model_col), .req_bursts(model_bursts),
    .take(take && take_source), .take_mask(model_mask),
    .drop(drop_write_back), .idle()
  );

  // row reader
  logic        reader_req, reader_grant;
  logic [1:0]  reader_bank;
  logic [11:0] reader_row;
  logic [8:0]  reader_col;
  logic [3:0]  reader_bursts;

  sdram_row_reader #(.ROWS(ROWS)) reader (
    .clk, .rst_n, .enable(ports_open),
    .buffer_waiting, .buffer_clear, .buffer_frame, .buffer_cfg, .buffer_released,
    .check_valid, .check_buffer, .check_row, .check_done, .check_good,
    .read_done, .read_done_buffer, .read_active,
    .wb_row_done(wb_end && wb_end_ack),
    .flush_request, .flush_done, .abandon, .abandoning, .drop_frames, .drop_write_back,
    .drop_reads,
    .req_valid(reader_req), .req_grant(reader_grant), .req_bank(reader_bank),
    .req_row(reader_row), .req_col(reader_col), .req_bursts(reader_bursts),
    .read_valid, .read_data,
    .fifo_push(read_push), .fifo_data(read_word), .fifo_count(read_count)
  );

  // arbiter
  // Reads and model writes are weighed against each other from the requests a
  // clock earlier, so each grant is a short decode of flops. Subframe writes
  // still win at once over both.
  logic model_urgent, read_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      model_urgent <= 1'b0;
      read_first   <= 1'b0;
    end else begin
      model_urgent <= model_count >= 11'd256;
      read_first   <= reader_req && !(model_req && model_urgent);
    end

  always_comb
    if (subframe_req) begin
      engine_req_valid = 1'b1;
      engine_write     = 1'b1;
      engine_source    = 1'b0;
      engine_bank      = subframe_bank;
      engine_row       = subframe_row;
      engine_col       = subframe_col;
      engine_bursts    = subframe_bursts;
    end else if (read_first) begin
      engine_req_valid = reader_req;
      engine_write     = 1'b0;
      engine_source    = 1'b0;
      engine_bank      = reader_bank;
      engine_row       = reader_row;
      engine_col       = reader_col;
      engine_bursts    = reader_bursts;
    end else begin
      engine_req_valid = model_req;
      engine_write     = 1'b1;
      engine_source    = 1'b1;
      engine_bank      = model_bank;
      engine_row       = model_row;
      engine_col       = model_col;
      engine_bursts    = model_bursts;
    end

  assign subframe_grant = engine_req_ready && subframe_req;
  assign reader_grant   = engine_req_ready && !subframe_req && read_first && reader_req;
  assign model_grant    = engine_req_ready && !subframe_req && !read_first && model_req;

  // write data source
  assign take_data = take_source ? model_head[31:0] : subframe_head[31:0];
  assign take_mask = take_source ? model_mask : subframe_mask;

  // status, one cycle late
  logic busy_q, data_cycle_q;
  logic [10:0] fifo_high;

  // a > b as the borrow of b - a, which keeps the compare on the carry chain
  function automatic logic above(logic [10:0] a, logic [10:0] b);
    return 1'(({1'b0, b} - {1'b0, a}) >> 11);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q           <= 1'b0;
      data_cycle_q     <= 1'b0;
      fifo_high        <= '0;
      stat_busy_cycles <= '0;
      stat_data_cycles <= '0;
    end else begin
      busy_q       <= busy;
      data_cycle_q <= data_cycle;
      if (above(subframe_count, fifo_high))
        fifo_high <= subframe_count;
      stat_busy_cycles <= stat_busy_cycles + 32'(busy_q);
      stat_data_cycles <= stat_data_cycles + 32'(data_cycle_q);
    end
  end

  assign stat_wr_fifo_high = 16'(fifo_high);

endmodule
