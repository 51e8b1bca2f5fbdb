// Pixel pipeline of one head, without the phasor solve.
// Each slot of SLOT_CLOCKS clocks reads one pixel's eight samples and model word from the
// chunk banks and starts the solve, while the pixel's context waits in a small FIFO.
// When the solve is done, the back end updates the modes, files the pixel in a delay line of
// two rows and two pixels, and runs stage 2 on the pixel leaving the line, whose motion bit
// the opening and whose 5x5 neighbourhood the spatial unit now know. After the last pixel of a
// frame, flush slots push the last two rows out. Row, chunk and frame start are taken from
// the stream's markers, so a frame cut short by a reset upstream never shifts the next one.
module pipe_core
  import itof_pkg::*;
#(
  parameter int ROWS = 240
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [35:0]       in_data,

  output logic              wb_valid,
  input  logic              wb_ready,
  output logic [35:0]       wb_data,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [35:0]       res_data,

  output logic              rebuilding,
  output logic              idle,

  output logic              solve_start,
  output logic [7:0][11:0]  solve_tap_a,
  output logic [7:0][11:0]  solve_tap_b,
  output logic [13:0]       solve_lg_depth,
  output logic [9:0]        solve_lg_amp,
  output logic [5:0]        solve_blend_gain,
  output logic [15:0]       solve_crt_tol,
  input  logic              solve_done,
  input  logic [15:0]       solve_depth_full,
  input  logic [11:0]       solve_amp_full,
  input  logic [15:0]       solve_depth_corr,
  input  logic [11:0]       solve_amp_corr,
  input  logic [15:0]       solve_t1,
  input  logic [15:0]       solve_t2,
  input  logic              solve_near_verified,
  input  logic [15:0]       solve_near_depth,
  input  logic [15:0]       solve_near_phase,
  input  logic [7:0]        solve_steps
);

  localparam int CONTEXT_DEPTH = 8;
  localparam int RESULT_DEPTH  = 16;
  localparam int MODEL_DEPTH   = 64;

  // output room reserved per slot
  localparam int RESULT_WORDS = 2;
  localparam int MODEL_WORDS  = 5;

  // row assembly

  logic        chunk_ready, chunk_row_valid, chunk_frame_first, release_chunk;
  logic [7:0]  chunk_row, end_row;
  logic [2:0]  chunk_index;
  logic        end_invalid, frame_ended, frame_end_clear;
  logic [7:0]  sample_addr, model_addr;
  logic [47:0] sample_data;
  logic [31:0] model_data;
  logic [15:0] pending_frame;
  logic        pending_clear;
  head_cfg_t   pending_settings;

  pipe_rows rows (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_data,
    .chunk_ready, .chunk_row_valid, .chunk_frame_first, .chunk_row,
    .chunk_index_out(chunk_index),
    .sample_addr, .sample_data, .model_addr, .model_data,
    .release_chunk,
    .end_row, .end_invalid, .frame_ended, .frame_end_clear,
    .frame(pending_frame), .model_clear(pending_clear), .settings(pending_settings)
  );

  // slot schedule

  logic        slot_run, slot_flush, issue_ready;
  logic [4:0]  slot_count;
  logic        flush_mode, flush_pending;
  logic [9:0]  flush_left;
  logic        slot_begin, slot_issue, flush_begin;

  logic [$clog2(CONTEXT_DEPTH):0] context_count;
  logic [$clog2(RESULT_DEPTH):0]  result_count;
  logic [$clog2(MODEL_DEPTH):0]   model_count;
  logic [6:0]  result_reserved, model_reserved;
  logic        context_empty, back_busy, back_end;

  // The slot counter runs freely, so every solve start falls a whole number of slots after
  // the last one, as the solve's shared CORDIC schedule needs. A stall skips whole slots.
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_run   <= 1'b0;
      slot_count <= '0;
      slot_flush <= 1'b0;
    end else if (slot_count != 5'(SLOT_CLOCKS - 1)) begin
      slot_count <= slot_count + 1'b1;
    end else begin
      slot_run   <= issue_ready;
      slot_count <= '0;
      slot_flush <= flush_mode;
    end

  // The ready flag is registered, so a slot's own effects must land by clock 17 for the
  // decision on the next slot, taken at clock 19, to see them.
  always_ff @(posedge clk)
    if (!rst_n) issue_ready <= 1'b0;
    else issue_ready <=
        8'(result_count) + 8'(result_reserved) + 8'(RESULT_WORDS) <= 8'(RESULT_DEPTH)
     && 8'(model_count) + 8'(model_reserved) + 8'(MODEL_WORDS) <= 8'(MODEL_DEPTH)
     && (flush_mode    ? context_empty && !back_busy
       : flush_pending ? 1'b0
                       : chunk_ready && context_count != ($clog2(CONTEXT_DEPTH)+1)'(CONTEXT_DEPTH));

  assign slot_begin  = slot_run && slot_count == 5'd0;
  assign slot_issue  = slot_run && !slot_flush && slot_count == 5'd10;
  assign flush_begin = slot_begin && slot_flush;

  // issue

  logic [5:0]  pixel;
  logic [15:0] active_frame;
  logic        active_clear;
  head_cfg_t   active_settings;

  logic [7:0][11:0] stage_a, stage_b;
  logic [127:0] stage_model;
  logic [15:0]  stage_sum;
  logic         stage_saturated;
  logic [23:0]  sample;
  logic         last_pixel;

  assign sample_addr = {slot_count[2:0], pixel[5:1]};
  assign model_addr  = {pixel, slot_count[1:0]};
  assign last_pixel  = chunk_row == 8'(ROWS - 1) && chunk_index == 3'd4 && pixel == 6'd63;
  assign release_chunk = slot_issue && pixel == 6'd63;

  // Samples are registered once behind the chunk bank, whose clock-to-out is too slow for
  // the tap sum to follow in the same clock.
  always_ff @(posedge clk)
    sample <= pixel[0] ? sample_data[47:24] : sample_data[23:0];

  always_ff @(posedge clk) begin
    if (slot_begin && !slot_flush) begin
      stage_sum       <= '0;
      stage_saturated <= 1'b0;
    end
    if (slot_run && !slot_flush && slot_count >= 5'd2 && slot_count <= 5'd9) begin
      stage_a         <= {sample[23:12], stage_a[7:1]};
      stage_b         <= {sample[11:0], stage_b[7:1]};
      stage_sum       <= stage_sum + 16'(sample[23:12]) + 16'(sample[11:0]);
      stage_saturated <= stage_saturated || sample == 24'hFFFFFF;
    end
    if (slot_run && !slot_flush && slot_count >= 5'd1 && slot_count <= 5'd4)
      stage_model <= {model_data, stage_model[127:32]};
  end

  always_ff @(posedge clk)
    if (slot_begin && !slot_flush && pixel == 6'd0 && chunk_frame_first) begin
      active_frame    <= pending_frame;
      active_clear    <= pending_clear;
      active_settings <= pending_settings;
    end

  // A cleared frame is processed as if every model word were zero.
  logic [127:0] issue_model;
  assign issue_model = active_clear ? '0 : stage_model;

  always_ff @(posedge clk)
    if (!rst_n) solve_start <= 1'b0;
    else solve_start <= slot_issue;

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      solve_tap_a      <= stage_a;
      solve_tap_b      <= stage_b;
      solve_lg_depth   <= issue_model[113:100];
      solve_lg_amp     <= issue_model[123:114];
      solve_blend_gain <= active_settings.blend_gain;
      solve_crt_tol    <= active_settings.crt_tol;
    end
  end

  // The flush waits for the frame end, so the end flag of the frame's last row is known
  // before that row reaches stage 2.
  always_ff @(posedge clk)
    if (!rst_n) begin
      pixel         <= '0;
      flush_mode    <= 1'b0;
      flush_pending <= 1'b0;
      flush_left    <= '0;
    end else begin
      if (slot_issue) begin
        pixel <= pixel + 1'b1;
        if (last_pixel) begin
          flush_pending <= 1'b1;
          flush_left    <= 10'(DELAY_PIXELS);
        end
      end
      if (flush_pending && frame_ended) begin
        flush_pending <= 1'b0;
        flush_mode    <= 1'b1;
      end
      if (flush_begin) begin
        flush_left <= flush_left - 1'b1;
        if (flush_left == 10'd1) flush_mode <= 1'b0;
      end
    end

  assign frame_end_clear = flush_pending && frame_ended;

  // pixel context

  typedef struct packed {
    logic         first;
    logic         row_valid;
    logic         saturated;
    logic [15:0]  tap_sum;
    logic [127:0] model;
  } context_t;

  context_t context_in, context_out;

  assign context_in = {chunk_frame_first && pixel == 6'd0, chunk_row_valid, stage_saturated,
                       stage_sum, issue_model};

  pipe_fifo #(.WIDTH($bits(context_t)), .DEPTH(CONTEXT_DEPTH)) pixel_context (
    .clk, .rst_n,
    .write(slot_issue), .write_data(context_in),
    .read(solve_done), .read_data(context_out),
    .empty(context_empty), .count(context_count)
  );

  // back end, one run a slot

  logic        back_start;
  logic [4:0]  back_count;
  logic        back_flush;
  context_t    back_context;
  logic [15:0] back_depth_full, back_depth_corr, back_t1, back_t2;
  logic [11:0] back_amp_full, back_amp_corr;
  logic        back_near_verified, back_stepped;
  logic [15:0] back_near_depth, back_near_phase;

  assign back_start = solve_done || flush_begin;
  assign back_end   = back_busy && back_count == 5'd17;

  always_ff @(posedge clk)
    if (!rst_n) begin
      back_busy  <= 1'b0;
      back_count <= '0;
    end else if (back_start) begin
      back_busy  <= 1'b1;
      back_count <= 5'd1;
    end else if (back_busy) begin
      back_count <= back_count + 1'b1;
      if (back_end) back_busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (back_start) begin
      back_flush      <= !solve_done;
      back_context    <= solve_done ? context_out : '0;
      back_depth_full <= solve_depth_full;
      back_amp_full   <= solve_amp_full;
      back_depth_corr <= solve_depth_corr;
      back_amp_corr   <= solve_amp_corr;
      back_t1         <= solve_t1;
      back_t2         <= solve_t2;
      back_near_verified <= solve_near_verified;
      back_near_depth    <= solve_near_depth;
      back_near_phase    <= solve_near_phase;
      back_stepped       <= solve_steps != 8'd0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n) begin
      if (back_start && back_busy) $error("pipe_core: back end started while busy");
      if (solve_done && flush_begin) $error("pipe_core: solve done during a flush slot");
      if (solve_done && context_empty) $error("pipe_core: solve done without a pixel in flight");
    end
`endif

  // mode update
  logic        motion_done, raw_motion, pixel_invalid, pixel_rebuilding;
  logic [99:0] modes_next;
  logic [2:0]  fill_next;

  pipe_motion motion (
    .clk, .rst_n,
    .start(back_busy && back_count == 5'd1),
    .tap_sum(back_context.tap_sum), .amp_full(back_amp_full), .t1(back_t1), .t2(back_t2),
    .modes(back_context.model[99:0]), .fill(back_context.model[126:124]),
    .row_valid(back_context.row_valid), .saturated(back_context.saturated),
    .match_th(active_settings.match_th), .amp_min(active_settings.amp_min),
    .done(motion_done), .modes_next, .fill_next,
    .raw_motion, .invalid(pixel_invalid), .rebuilding(pixel_rebuilding)
  );

  // delay line
  typedef struct packed {
    logic         near_verified;
    logic         stepped;
    logic         row_valid;
    logic         rebuilding;
    logic         invalid;
    logic [11:0]  amp_corr;
    logic [15:0]  depth_corr;
    logic [11:0]  amp_full;
    logic [15:0]  depth_full;
    logic         lg_valid;
    logic [9:0]   lg_amp;
    logic [13:0]  lg_depth;
    logic [2:0]   fill;
    logic [99:0]  modes;
  } delayed_t;

  delayed_t    delay_memory [DELAY_PIXELS];
  delayed_t    delay_read, delayed, delay_write_data;
  logic [9:0]  delay_addr;

  assign delay_write_data = {
    back_near_verified, back_stepped, back_context.row_valid, pixel_rebuilding, pixel_invalid,
    back_amp_corr, back_depth_corr, back_amp_full, back_depth_full,
    back_context.model[127], back_context.model[123:114], back_context.model[113:100],
    fill_next, modes_next};

  // The line is read at clock 1 and written at clock 6 of a back-end run, at one address.
  // Its output is registered a second time, for the block RAM's slow clock-to-out.
  always_ff @(posedge clk) begin
    if (back_busy && back_count == 5'd1) delay_read <= delay_memory[delay_addr];
    if (motion_done && !back_flush) delay_memory[delay_addr] <= delay_write_data;
    delayed <= delay_read;
  end

  always_ff @(posedge clk)
    if (!rst_n) delay_addr <= '0;
    else if (back_start && solve_done && context_out.first) delay_addr <= '0;
    else if (back_end) delay_addr <= delay_addr == 10'(DELAY_PIXELS - 1) ? '0 : delay_addr + 1'b1;

  // opening
  logic       opening_done, center_valid, center_first_column, center_last_column, motion_bit;
  logic [7:0] center_row;

  pipe_opening #(.WIDTH(WIDTH), .ROWS(ROWS)) opening (
    .clk, .rst_n,
    .step(motion_done), .first(back_context.first), .raw(raw_motion && !back_flush),
    .done(opening_done), .center_valid, .center_first_column, .center_last_column,
    .center_row, .motion(motion_bit)
  );

  // spatial unwrap reference
  logic        spatial_done, spatial_found;
  logic [15:0] spatial_depth;

  pipe_spatial #(.WIDTH(WIDTH), .ROWS(ROWS)) spatial (
    .clk, .rst_n,
    .step(back_busy && back_count == 5'd1), .first(back_context.first),
    .write(motion_done), .usable(back_near_verified && !pixel_invalid),
    .near_depth(back_near_depth), .near_phase(back_near_phase),
    .done(spatial_done), .found(spatial_found), .depth(spatial_depth)
  );

  // rebuilding status, once a frame
  logic rebuilding_seen;

  always_ff @(posedge clk)
    if (!rst_n) begin
      rebuilding      <= 1'b1;
      rebuilding_seen <= 1'b0;
    end else begin
      if (motion_done && !back_flush) begin
        rebuilding_seen <= pixel_rebuilding || (rebuilding_seen && !back_context.first);
        if (back_context.first && active_clear) rebuilding <= 1'b1;
      end
      if (flush_begin) rebuilding <= rebuilding_seen;
    end

  // stage 2
  // A row whose end came flagged invalid leaves invalid even where its start did not say so.
  // Its last good values are kept, but its modes were already updated in stage 1, which
  // runs before the row end arrives.
  logic         row_ok, invalid;
  logic         stepped, corrected, keep_last_good;
  logic [15:0]  depth_corr, depth;
  logic [11:0]  amp;
  logic [31:0]  result_word;
  logic [127:0] model_word;
  logic         out_valid, out_first, out_last, out_row_valid;
  logic [7:0]   out_row;

  // A failed near solve had a blend weight of 16, so taking the spatial unwrap in place of
  // the corrected depth is exact. A stepped static pixel is sent corrected and not stored.
  assign end_row = center_row;

  always_comb begin
    row_ok         = delayed.row_valid && !end_invalid;
    invalid        = delayed.invalid || !row_ok;
    depth_corr     = !delayed.near_verified && spatial_found ? spatial_depth : delayed.depth_corr;
    stepped        = !motion_bit && delayed.stepped && !invalid && delayed.lg_valid;
    corrected      = motion_bit && !invalid && delayed.lg_valid || stepped;
    keep_last_good = motion_bit || invalid || stepped;
    depth          = corrected ? depth_corr       : delayed.depth_full;
    amp            = corrected ? delayed.amp_corr : delayed.amp_full;
  end

  always_ff @(posedge clk)
    if (opening_done) begin
      result_word   <= {depth, amp, delayed.rebuilding, invalid, corrected, motion_bit};
      model_word    <= {keep_last_good ? delayed.lg_valid : 1'b1,
                        delayed.fill,
                        keep_last_good ? delayed.lg_amp   : delayed.amp_full[11:2],
                        keep_last_good ? delayed.lg_depth : delayed.depth_full[15:2],
                        delayed.modes};
      out_valid     <= center_valid;
      out_first     <= center_first_column;
      out_last      <= center_last_column;
      out_row       <= center_row;
      out_row_valid <= row_ok;
    end

`ifndef SYNTHESIS
  logic spatial_done_last;

  always_ff @(posedge clk) begin
    spatial_done_last <= spatial_done;
    if (rst_n && opening_done && !spatial_done_last)
      $error("pipe_core: stage 2 without the spatial reference of its pixel");
  end
`endif

  // result and write-back streams
  logic [5:0]  out_phase;
  logic [31:0] row_start;
  logic        result_write, model_write;
  logic [35:0] result_write_data, model_write_data;

  // one-hot write phase, one clock each for row start, four model words and row end
  always_ff @(posedge clk)
    if (!rst_n) out_phase <= '0;
    else out_phase <= {out_phase[4:0], opening_done};

  assign row_start = {active_frame, 3'd7, out_row, 4'd0, !out_row_valid};

  always_comb begin
    result_write      = out_valid && (out_phase[0] && out_first || out_phase[1] || out_phase[5] && out_last);
    model_write       = out_valid && (out_phase[0] && out_first || |out_phase[4:1] || out_phase[5] && out_last);
    result_write_data = {TAG_DATA, result_word};
    model_write_data  = {TAG_DATA, model_word[31:0]};
    if (out_phase[0]) begin
      result_write_data = {TAG_ROW_START, row_start};
      model_write_data  = {TAG_ROW_START, row_start};
    end
    if (out_phase[2]) model_write_data = {TAG_DATA, model_word[63:32]};
    if (out_phase[3]) model_write_data = {TAG_DATA, model_word[95:64]};
    if (out_phase[4]) model_write_data = {TAG_DATA, model_word[127:96]};
    if (out_phase[5]) begin
      result_write_data = {TAG_ROW_END, 31'd0, !out_row_valid};
      model_write_data  = {TAG_ROW_END, 31'd0, !out_row_valid};
    end
  end

  logic result_empty, model_empty;

  pipe_fifo #(.WIDTH(36), .DEPTH(RESULT_DEPTH)) result_fifo (
    .clk, .rst_n,
    .write(result_write), .write_data(result_write_data),
    .read(res_valid && res_ready), .read_data(res_data),
    .empty(result_empty), .count(result_count)
  );

  pipe_fifo #(.WIDTH(36), .DEPTH(MODEL_DEPTH)) model_fifo (
    .clk, .rst_n,
    .write(model_write), .write_data(model_write_data),
    .read(wb_valid && wb_ready), .read_data(wb_data),
    .empty(model_empty), .count(model_count)
  );

  assign res_valid = rst_n && !result_empty;
  assign wb_valid  = rst_n && !model_empty;

  // nothing in flight and nothing to send, for the head restart
  always_ff @(posedge clk)
    if (!rst_n) idle <= 1'b0;
    else idle <= !slot_run && !flush_mode && !flush_pending && context_empty && !back_busy
              && out_phase == '0 && result_empty && model_empty;

  // output room reservations
  always_ff @(posedge clk)
    if (!rst_n) begin
      result_reserved <= '0;
      model_reserved  <= '0;
    end else begin
      result_reserved <= result_reserved + (slot_begin ? 7'(RESULT_WORDS) : 7'd0)
                                         - (back_end   ? 7'(RESULT_WORDS) : 7'd0);
      model_reserved  <= model_reserved  + (slot_begin ? 7'(MODEL_WORDS) : 7'd0)
                                         - (back_end   ? 7'(MODEL_WORDS) : 7'd0);
    end

endmodule
