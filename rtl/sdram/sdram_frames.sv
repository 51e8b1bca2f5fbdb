// Frame bookkeeping of the two subframe buffers.
//
// A frame takes the buffer of its parity with its first row of subframe 0,
// and only while that buffer is free, otherwise the frame is dropped. Row r is
// released for reading once row r or a later row of subframe 7 has been
// written, and every row is released when the frame closes: with its last
// row, with any row of another frame or with the close input. A buffer becomes
// free when the reader has finished it and the write-back of its last row is
// written. Each row keeps a mask of the subframe rows that came with a good
// CRC, in a block RAM that the reader clears as it goes. An abandon frees every
// buffer the reader has started and wipes the masks it had not cleared yet.
module sdram_frames #(
  parameter int ROWS = 240
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 ready,

  input  itof_pkg::head_cfg_t  frame_cfg,
  input  logic                 frame_cfg_valid,
  input  logic [15:0]          frame_cfg_frame,
  input  logic                 close_frame,
  input  logic                 model_clear_req, // the next frame to open starts a new model

  input  logic                 row_query,
  input  logic [15:0]          row_frame,
  input  logic [2:0]           row_sub,
  input  logic [7:0]           row_index,
  output logic                 row_answer,
  output logic                 row_accept,
  output logic                 row_buffer,

  input  logic                 row_end,
  input  logic                 row_good,
  output logic                 row_end_ack,

  input  logic                 wb_end,
  input  logic [15:0]          wb_frame,
  input  logic [7:0]           wb_row,
  output logic                 wb_end_ack,

  output logic [1:0]           buffer_waiting,
  output logic [1:0]           buffer_clear,
  output logic [1:0][15:0]     buffer_frame,
  output itof_pkg::head_cfg_t [1:0] buffer_cfg,
  output logic [1:0][7:0]      buffer_released,

  input  logic                 check_valid,
  input  logic                 check_buffer,
  input  logic [7:0]           check_row,
  output logic                 check_done,
  output logic                 check_good,

  input  logic                 read_done,
  input  logic                 read_done_buffer,
  input  logic                 read_active,
  input  logic                 drop_frames,

  output logic [15:0]          frames_dropped,
  output logic                 frame_opened,
  output logic                 frame_dropped,
  output logic                 frame_no_start,
  output logic                 row_out_of_range
);

  import itof_pkg::*;

  typedef enum logic [2:0] {CLEAR, IDLE, QUERY, MARK_READ, MARK, CHECK_READ, CHECK, WIPE} state_t;
  state_t state;

  // per buffer
  logic [1:0]        in_use, assigned, closed, done_reading, done_writing, position_valid;
  logic [1:0][10:0]  last_position;

  // latest settings snapshot
  head_cfg_t   latest_cfg;
  logic [1:0]  snapshot_match;

  // dropped frame count
  logic        dropped_valid;
  logic [15:0] dropped_frame;

  // frames without a subframe 0, each counted once
  logic        no_start_valid;
  logic [15:0] no_start_frame;
  logic        query_no_start;

  // model clear for the next frame to open, and masks left by an abandon
  logic        clear_next;
  logic [1:0]  wipe_pending;
  logic        wipe_buffer;

  // row masks
  logic [8:0] mask_address;
  logic [7:0] mask_value;
  logic [7:0] mask_write_data;
  logic [35:0] mask_word;
  logic       mask_write;
  logic [8:0] clear_address;

  // The writer holds its row start fields until the row end, so only the
  // buffer of the accepted row is kept here.
  logic       row_buffer_latch;

  // row start decision
  logic       query_buffer;
  logic       query_take, query_accept, query_drop_new;
  logic [10:0] query_position;
  logic       row_query_seen;
  logic       in_range, first_sub, row_dropped, row_without_start;
  logic [1:0] other_frame;
  logic [1:0] later_position;
  logic       opens_frame, lacks_start;
  logic [1:0] known_frame, take, accept, drop_new;

  assign query_buffer   = row_frame[0];
  assign query_position = {row_sub, row_index};

  // a > b as the borrow of b - a, which keeps the compare on the carry chain
  function automatic logic above(logic [10:0] a, logic [10:0] b);
    return 1'(({1'b0, b} - {1'b0, a}) >> 11);
  endfunction

  // The writer holds its row start fields until it has its answer, so the
  // answer is worked out in two registered steps: the wide compares of the
  // fields, then the decision for both buffers with the row's buffer picked
  // last. The query is seen here a clock after it is raised, so both steps
  // are done when the state machine takes it. A query is not seen again in
  // the clock after its answer.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      row_query_seen <= 1'b0;
    else
      row_query_seen <= row_query && state != QUERY;

  always_ff @(posedge clk) begin
    in_range          <= row_index < 8'(ROWS);
    first_sub         <= row_sub == 3'd0;
    row_dropped       <= dropped_valid && dropped_frame == row_frame;
    row_without_start <= no_start_valid && no_start_frame == row_frame;
    for (int b = 0; b < 2; b++) begin
      other_frame[b]    <= buffer_frame[b] != row_frame;
      later_position[b] <= above(query_position, last_position[b]);
    end
  end

  assign opens_frame = in_range && first_sub && !row_dropped;
  assign lacks_start = in_range && !first_sub && !row_dropped && !row_without_start;

  always_comb
    for (int b = 0; b < 2; b++) begin
      known_frame[b] = assigned[b] && !other_frame[b];

      // Only subframe 0 opens a frame. Neither a straggler of the frame that
      // just left this buffer nor the rest of a dropped frame starts a new one.
      take[b]     = opens_frame && !in_use[b] && !known_frame[b];
      accept[b]   = in_use[b] ? in_range && !other_frame[b] && !closed[b]
                                && (!position_valid[b] || later_position[b])
                              : take[b];
      drop_new[b] = opens_frame && in_use[b] && other_frame[b];
    end

  // A row of a later subframe whose frame never took a buffer and was not dropped
  // means that the frame's subframe 0 was lost, whether or not its buffer was free.
  always_ff @(posedge clk) begin
    query_no_start <= lacks_start && !known_frame[query_buffer];
    query_take     <= take[query_buffer];
    query_accept   <= accept[query_buffer];
    query_drop_new <= drop_new[query_buffer];
  end

  assign ready       = state != CLEAR;
  assign row_answer  = state == QUERY;
  assign row_accept  = query_accept;
  assign row_buffer  = query_buffer;
  assign row_end_ack = state == MARK;
  assign wb_end_ack  = state == IDLE && !row_query_seen && !row_end && wb_end;
  assign check_done  = state == CHECK;
  assign check_good  = mask_value == 8'hFF;

  // mask memory
  // The address is a three way select on two decodes of the state, because
  // the route to the block RAM leaves little time for more. A wipe runs its
  // buffer bit in the clear address for the same reason.
  logic mask_clearing, mask_checking;

  assign mask_clearing = state == CLEAR || state == WIPE;
  assign mask_checking = state == CHECK_READ || state == CHECK || (state == IDLE && !row_end);
  assign mask_address  = mask_clearing ? clear_address
                       : mask_checking ? {check_buffer, check_row} : {row_buffer_latch, row_index};

  always_comb begin
    mask_write      = 1'b0;
    mask_write_data = 8'h00;
    case (state)
      CLEAR, WIPE:
        mask_write = 1'b1;
      MARK: begin
        mask_write      = !closed[row_buffer_latch];
        mask_write_data = mask_value | (row_good ? 8'(1) << row_sub : 8'h00);
      end
      CHECK:
        mask_write = 1'b1;
      default: ;
    endcase
  end

  // a mask read in one cycle is seen two cycles later
  sdram_ram mask_memory (
    .clk,
    .write(mask_write), .write_address(mask_address), .write_data({28'd0, mask_write_data}),
    .read(1'b1), .read_address(mask_address), .load(1'b1), .read_data(mask_word)
  );

  assign mask_value = mask_word[7:0];

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= CLEAR;
      clear_address    <= '0;
      row_buffer_latch <= 1'b0;
      in_use           <= '0;
      assigned         <= '0;
      closed           <= '0;
      done_reading     <= '0;
      done_writing     <= '0;
      position_valid   <= '0;
      last_position    <= '0;
      buffer_frame     <= '0;
      buffer_released  <= '0;
      dropped_valid    <= 1'b0;
      dropped_frame    <= '0;
      frames_dropped   <= '0;
      no_start_valid   <= 1'b0;
      no_start_frame   <= '0;
      clear_next       <= 1'b1;
      buffer_clear     <= '0;
      wipe_pending     <= '0;
      wipe_buffer      <= 1'b0;
      frame_opened     <= 1'b0;
      frame_dropped    <= 1'b0;
      frame_no_start   <= 1'b0;
      row_out_of_range <= 1'b0;
    end else begin
      frame_opened     <= state == QUERY && query_take;
      frame_dropped    <= state == QUERY && query_drop_new;
      frame_no_start   <= state == QUERY && query_no_start;
      row_out_of_range <= state == QUERY && !in_range;

      if (model_clear_req)
        clear_next <= 1'b1;

      case (state)
        CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == 9'd511)
            state <= IDLE;
        end

        IDLE:
          if (wipe_pending != '0) begin
            wipe_buffer   <= !wipe_pending[0];
            clear_address <= {!wipe_pending[0], 8'd0};
            state         <= WIPE;
          end else if (row_query_seen) begin
            state <= QUERY;
          end else if (row_end) begin
            state <= MARK_READ;
          end else if (wb_end) begin
            if (wb_row == 8'(ROWS - 1) && in_use[wb_frame[0]] && buffer_frame[wb_frame[0]] == wb_frame)
              done_writing[wb_frame[0]] <= 1'b1;
          end else if (check_valid) begin
            state <= CHECK_READ;
          end

        QUERY: begin
          state            <= IDLE;
          row_buffer_latch <= query_buffer;

          // Any row of another frame closes the open frame, whatever the frame still
          // lacks, also when the new frame cannot take its buffer or its first row
          // is not of subframe 0.
          if (in_range)
            for (int b = 0; b < 2; b++)
              if (in_use[b] && !closed[b] && other_frame[b]) begin
                closed[b]          <= 1'b1;
                buffer_released[b] <= 8'(ROWS);
              end
          if (query_take) begin
            in_use[query_buffer]          <= 1'b1;
            assigned[query_buffer]        <= 1'b1;
            closed[query_buffer]          <= 1'b0;
            done_reading[query_buffer]    <= 1'b0;
            done_writing[query_buffer]    <= 1'b0;
            buffer_frame[query_buffer]    <= row_frame;
            buffer_released[query_buffer] <= '0;
            buffer_clear[query_buffer]    <= clear_next || model_clear_req;
            clear_next                    <= 1'b0;
          end
          if (query_no_start) begin
            no_start_valid <= 1'b1;
            no_start_frame <= row_frame;
          end
          if (query_accept) begin
            position_valid[query_buffer] <= 1'b1;
            last_position[query_buffer]  <= query_position;
          end
          if (query_drop_new) begin
            dropped_valid  <= 1'b1;
            dropped_frame  <= row_frame;
            frames_dropped <= frames_dropped + 1'b1;
          end
        end

        MARK_READ:
          state <= MARK;

        WIPE: begin
          clear_address[7:0] <= clear_address[7:0] + 1'b1;
          if (clear_address[7:0] == 8'd255) begin
            wipe_pending[wipe_buffer] <= 1'b0;
            state                     <= IDLE;
          end
        end

        CHECK_READ:
          state <= CHECK;

        MARK: begin
          // Drop a row whose frame was closed while it was written. Its mark would
          // lower the release of a closed frame, which the reader then waits on for
          // ever, or leave a mask bit for the next frame in the buffer. The close
          // cannot wait for the mark instead, because a row cut by a lost link is
          // ended only when the head comes back.
          if (!closed[row_buffer_latch] && row_sub == 3'd7) begin
            buffer_released[row_buffer_latch] <= row_index + 1'b1;
            if (row_index == 8'(ROWS - 1))
              closed[row_buffer_latch] <= 1'b1;
          end
          state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      // reader finished
      if (read_done)
        done_reading[read_done_buffer] <= 1'b1;

      // Abandon: the write-back still owed for the buffers read from will not come. A
      // frame cut while it was read keeps the masks of the rows not yet read, so those
      // are wiped before its buffer can be taken again.
      if (drop_frames)
        for (int b = 0; b < 2; b++)
          if (in_use[b] && (done_reading[b] || (read_active && read_done_buffer == 1'(b)))) begin
            closed[b]          <= 1'b1;
            buffer_released[b] <= 8'(ROWS);
            done_reading[b]    <= 1'b1;
            done_writing[b]    <= 1'b1;
            if (!done_reading[b])
              wipe_pending[b] <= 1'b1;
          end

      // buffer release
      for (int b = 0; b < 2; b++)
        if (in_use[b] && done_reading[b] && done_writing[b]) begin
          in_use[b]         <= 1'b0;
          position_valid[b] <= 1'b0;
        end

      // closing hook
      if (close_frame)
        for (int b = 0; b < 2; b++)
          if (in_use[b] && !closed[b]) begin
            closed[b]          <= 1'b1;
            buffer_released[b] <= 8'(ROWS);
          end
    end
  end

  // Settings kept with each buffer. A buffer takes the newest snapshot a
  // cycle after a frame takes it, and again when its own frame's snapshot
  // comes later, up to the frame start. The snapshot's frame is compared as
  // it arrives. A frame that takes its buffer in that same clock is missed by
  // the compare, but it takes the new snapshot through the first rule.
  logic [1:0] cfg_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load       <= '0;
      latest_cfg     <= HEAD_CFG_RESET;
      buffer_cfg     <= {2{HEAD_CFG_RESET}};
      snapshot_match <= '0;
    end else begin
      if (frame_cfg_valid)
        latest_cfg <= frame_cfg;
      for (int b = 0; b < 2; b++) begin
        snapshot_match[b] <= frame_cfg_valid && frame_cfg_frame[0] == 1'(b) && buffer_frame[b] == frame_cfg_frame;
        cfg_load[b] <= (state == QUERY && query_take && query_buffer == 1'(b))
                       || (snapshot_match[b] && in_use[b] && buffer_released[b] == 0);
        if (cfg_load[b])
          buffer_cfg[b] <= latest_cfg;
      end
    end
  end

  assign buffer_waiting = in_use & ~done_reading;

`ifndef SYNTHESIS
  // The rest of a cut row may land in a buffer that has been freed, but never in one that
  // another frame has taken, because that frame's first row comes through the same writer.
  always_ff @(posedge clk)
    if (rst_n && state == MARK && in_use[row_buffer_latch] && buffer_frame[row_buffer_latch] != row_frame)
      $error("sdram_frames: a row of frame %0d ended in the buffer of frame %0d", row_frame,
             buffer_frame[row_buffer_latch]);
`endif

endmodule
