// Tap calibration and 4:3 packing of one head's rows, in the mem domain.
// Each sample loses its column's dark offset per tap, is scaled by the tap gain
// of its frame and saturated, then four samples are packed into three words.
// The gains come from a snapshot of the settings taken at the first row start of
// subframe 0 of every frame, and a committed offset table takes over at the same
// point. The host writes a shadow table. A commit copies it into the idle bank in
// 642 cycles, and the banks swap at the next subframe-0 row start after the copy.
// A row that was cut short is filled with zero samples and its row end is marked
// as failed, so every row leaves with exactly 240 words.
module tap_cal_pack (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [35:0]         in_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [35:0]         out_data,

  input  itof_pkg::head_cfg_t cfg,
  output itof_pkg::head_cfg_t frame_cfg,
  output logic                frame_cfg_valid,
  output logic [15:0]         frame_cfg_frame,

  input  logic                ofs_we,
  input  logic [9:0]          ofs_addr,
  input  logic [11:0]         ofs_data,
  input  logic                ofs_commit
);

  import itof_pkg::*;

  localparam int OUT_DEPTH = 16;

  typedef enum logic [1:0] {
    K_SAMPLE, K_START, K_END
  } kind_t;

  // offset banks, two copies each for taps A and B, addressed {copy, column}
  (* ram_style = "block" *) logic [11:0] offset_a [1024];
  (* ram_style = "block" *) logic [11:0] offset_b [1024];
  logic active;
  logic commit_pending;

  // shadow table, the one the host writes and reads back, entry 2 * column + tap
  (* ram_style = "block" *) logic [11:0] shadow [1024];

  // Every table starts at zero, as the block RAM does after configuration.
  initial begin
    for (int i = 0; i < 1024; i++) begin
      offset_a[i] = '0;
      offset_b[i] = '0;
      shadow[i]   = '0;
    end
  end

  always_ff @(posedge clk)
    if (ofs_we)
      shadow[ofs_addr] <= ofs_data;

  // shadow to idle bank, one entry a cycle
  logic        copying, copy_write, copy_store;
  logic [9:0]  copy_entry, copy_target, copy_store_target;
  logic [11:0] copy_value, copy_store_value;

  always_ff @(posedge clk)
    copy_value <= shadow[copy_entry];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      copying     <= 1'b0;
      copy_write  <= 1'b0;
      copy_entry  <= '0;
      copy_target <= '0;
      copy_store  <= 1'b0;
      copy_store_target <= '0;
    end else begin
      copy_write  <= copying;
      copy_target <= copy_entry;
      copy_store  <= copy_write;
      copy_store_target <= copy_target;
      if (ofs_commit) begin
        copying    <= 1'b1;
        copy_entry <= '0;
      end else if (copying) begin
        copy_entry <= copy_entry + 1'b1;
        if (copy_entry == 10'(2 * WIDTH - 1))
          copying <= 1'b0;
      end
    end

  // The shadow table's output goes through one more flop before the bank, because a
  // block RAM's clock-to-out and the route to the next block RAM fill a mem period.
  always_ff @(posedge clk)
    copy_store_value <= copy_value;

  always_ff @(posedge clk)
    if (copy_store && !copy_store_target[0])
      offset_a[{~active, copy_store_target[9:1]}] <= copy_store_value;

  always_ff @(posedge clk)
    if (copy_store && copy_store_target[0])
      offset_b[{~active, copy_store_target[9:1]}] <= copy_store_value;

  // input word held for a decision, with its kind decoded on arrival
  logic        held;
  logic [35:0] word;
  logic        held_start;
  logic        held_end;
  logic        held_data;
  logic        held_other;
  logic        held_opens_frame;
  logic        in_row;
  logic [8:0]  column;
  logic        column_full;
  logic        row_spoilt;
  logic        room;
  logic        load;
  logic        enter;
  logic        take;
  logic        pad;
  logic        drop;
  logic        opens_frame;
  logic        swap;

  // A commit is pending only once its copy has drained, and a new commit
  // clears it as the next copy starts, so the swap needs no copy state.
  assign opens_frame = held_opens_frame && room && !in_row;
  assign swap        = opens_frame && commit_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active         <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (swap)
        active <= ~active;

      if (ofs_commit)
        commit_pending <= 1'b0;
      else if (copy_store && !copy_write && !copying)
        commit_pending <= 1'b1;
      else if (swap)
        commit_pending <= 1'b0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && commit_pending && (copying || copy_write || copy_store))
      $error("tap_cal_pack: commit pending during a copy");
`endif

  // A row end before the 320th sample, or a row start inside a row, makes
  // us fill the row with zero samples first, one per cycle, while the word
  // waits. A row start also closes the open row with a failed row end.
  // The kind flags are clear while no word is held.
  assign pad  = in_row && (held_start || (held_end && !column_full));
  assign drop = held_other || (held_data && (!in_row || column_full));

  assign enter    = room && held && !drop;
  assign take     = held && (drop || (room && !pad));
  assign in_ready = !held || take;
  assign load     = in_valid && in_ready;

  // A row start of subframe 0 opens a frame unless it repeats the last row
  // start. The check is made as the word arrives, against the last row start
  // taken in. Row starts are never dropped and leave in order, so by the time
  // the word decides, that is also the last row start entered.
  logic [3:0]  in_tag;
  logic        in_opens_frame;
  logic        started;
  logic [15:0] last_frame;
  logic [2:0]  last_subframe;
  logic [15:0] frame;

  assign in_tag         = in_data[35:32];
  assign in_opens_frame = in_tag == TAG_ROW_START && in_data[15:13] == 3'd0
                          && (!started || last_subframe != 3'd0 || last_frame != in_data[31:16]);
  assign frame          = word[31:16];

  // entry into the pipeline
  logic        capture_cfg;
  logic [15:0] capture_frame;
  logic        entered_valid;
  kind_t       entered_kind;
  logic [35:0] entered_word;
  logic        entered_fresh;
  logic [11:0] ram_offset_a;
  logic [11:0] ram_offset_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held             <= 1'b0;
      word             <= '0;
      held_start       <= 1'b0;
      held_end         <= 1'b0;
      held_data        <= 1'b0;
      held_other       <= 1'b0;
      held_opens_frame <= 1'b0;
      started          <= 1'b0;
      last_frame       <= '0;
      last_subframe    <= '0;
      in_row           <= 1'b0;
      column           <= '0;
      column_full      <= 1'b0;
      row_spoilt       <= 1'b0;
      frame_cfg        <= HEAD_CFG_RESET;
      frame_cfg_valid  <= 1'b0;
      frame_cfg_frame  <= '0;
      capture_cfg      <= 1'b0;
      capture_frame    <= '0;
      entered_valid    <= 1'b0;
      entered_kind     <= K_SAMPLE;
      entered_word     <= '0;
      entered_fresh    <= 1'b0;
    end else begin
      frame_cfg_valid <= capture_cfg;
      capture_cfg     <= 1'b0;
      entered_valid   <= 1'b0;
      entered_fresh   <= 1'b0;

      // The snapshot is taken one clock after the decision, which keeps the wide
      // enable off the decision logic. The gain stage reads it two clocks later.
      if (capture_cfg) begin
        frame_cfg       <= cfg;
        frame_cfg_frame <= capture_frame;
      end

      if (load) begin
        held             <= 1'b1;
        word             <= in_data;
        held_start       <= in_tag == TAG_ROW_START;
        held_end         <= in_tag == TAG_ROW_END;
        held_data        <= in_tag == TAG_DATA;
        held_other       <= in_tag != TAG_ROW_START && in_tag != TAG_ROW_END && in_tag != TAG_DATA;
        held_opens_frame <= in_opens_frame;
        if (in_tag == TAG_ROW_START) begin
          started       <= 1'b1;
          last_frame    <= in_data[31:16];
          last_subframe <= in_data[15:13];
        end
      end else if (take) begin
        held             <= 1'b0;
        held_start       <= 1'b0;
        held_end         <= 1'b0;
        held_data        <= 1'b0;
        held_other       <= 1'b0;
        held_opens_frame <= 1'b0;
      end

      if (enter) begin
        entered_valid <= 1'b1;
        if (pad && !column_full) begin
          // zero sample
          entered_kind <= K_SAMPLE;
          entered_word <= '0;
          column       <= column + 1'b1;
          column_full  <= column == 9'(WIDTH - 1);
          row_spoilt   <= 1'b1;
        end else if (pad) begin
          // row end for the cut row, marked failed
          entered_kind <= K_END;
          entered_word <= {TAG_ROW_END, 31'd0, 1'b1};
          in_row       <= 1'b0;
        end else if (held_data) begin
          entered_kind <= K_SAMPLE;
          entered_word <= word;
          column       <= column + 1'b1;
          column_full  <= column == 9'(WIDTH - 1);
        end else if (held_start) begin
          entered_kind  <= K_START;
          entered_word  <= word;
          entered_fresh <= held_opens_frame;
          in_row        <= 1'b1;
          column        <= '0;
          column_full   <= 1'b0;
          row_spoilt    <= 1'b0;
        end else begin
          entered_kind <= K_END;
          entered_word <= {TAG_ROW_END, 31'd0, word[0] | row_spoilt};
          in_row       <= 1'b0;
        end
      end

      if (opens_frame) begin
        capture_cfg   <= 1'b1;
        capture_frame <= frame;
      end

      // extra samples beyond the 320th spoil the row
      if (take && drop && held_data && in_row)
        row_spoilt <= 1'b1;
    end
  end

  // The offsets are read on the edge on which the sample enters. The
  // block RAM output is slow, so it only goes into a flop.
  logic [9:0]  offset_address;
  logic        fetched_valid;
  kind_t       fetched_kind;
  logic [35:0] fetched_word;
  logic        fetched_fresh;
  logic [11:0] fetched_offset_a;
  logic [11:0] fetched_offset_b;

  assign offset_address = {active, column};

  always_ff @(posedge clk) begin
    ram_offset_a     <= offset_a[offset_address];
    ram_offset_b     <= offset_b[offset_address];
    fetched_offset_a <= ram_offset_a;
    fetched_offset_b <= ram_offset_b;
    fetched_word     <= entered_word;
    fetched_kind     <= entered_kind;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_fresh <= 1'b0;
    end else begin
      fetched_valid <= entered_valid;
      fetched_fresh <= entered_valid && entered_fresh;
    end
  end

  // offset and clamp
  logic        trimmed_valid;
  kind_t       trimmed_kind;
  logic [35:0] trimmed_word;
  logic        trimmed_fresh;
  logic        trimmed_saturated;
  logic [11:0] trimmed_level_a;
  logic [11:0] trimmed_level_b;

  logic [11:0] raw_a;
  logic [11:0] raw_b;

  assign raw_a = fetched_word[23:12];
  assign raw_b = fetched_word[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trimmed_valid <= 1'b0;
      trimmed_kind  <= K_SAMPLE;
      trimmed_fresh <= 1'b0;
    end else begin
      trimmed_valid     <= fetched_valid;
      trimmed_kind      <= fetched_kind;
      trimmed_word      <= fetched_word;
      trimmed_fresh     <= fetched_valid && fetched_fresh;
      trimmed_saturated <= raw_a == 12'hFFF || raw_b == 12'hFFF;
      trimmed_level_a   <= raw_a > fetched_offset_a ? raw_a - fetched_offset_a : 12'd0;
      trimmed_level_b   <= raw_b > fetched_offset_b ? raw_b - fetched_offset_b : 12'd0;
    end
  end

  // gain, taken from the frame snapshot when its row start passes here
  logic [15:0] gain_a;
  logic [15:0] gain_b;
  logic        multiplied_valid;
  kind_t       multiplied_kind;
  logic [35:0] multiplied_word;
  logic        multiplied_saturated;
  logic [27:0] product_a;
  logic [27:0] product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_a           <= GAIN_A_RESET;
      gain_b           <= GAIN_B_RESET;
      multiplied_valid <= 1'b0;
      multiplied_kind  <= K_SAMPLE;
    end else begin
      if (trimmed_fresh) begin
        gain_a <= frame_cfg.gain_a;
        gain_b <= frame_cfg.gain_b;
      end
      multiplied_valid     <= trimmed_valid;
      multiplied_kind      <= trimmed_kind;
      multiplied_word      <= trimmed_word;
      multiplied_saturated <= trimmed_saturated;
      product_a            <= trimmed_level_a * gain_a;
      product_b            <= trimmed_level_b * gain_b;
    end
  end

  // round, shift and saturate
  logic        scaled_valid;
  kind_t       scaled_kind;
  logic [35:0] scaled_word;
  logic [23:0] scaled_sample;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [11:0] rounded_tap(logic [27:0] product);
    logic [28:0] rounded;
    rounded = {1'b0, product} + 29'd8192;
    return rounded[28:26] != 3'd0 ? 12'hFFF : rounded[25:14];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_kind  <= K_SAMPLE;
    end else begin
      scaled_valid  <= multiplied_valid;
      scaled_kind   <= multiplied_kind;
      scaled_word   <= multiplied_word;
      scaled_sample <= multiplied_saturated ? 24'hFFF_FFF : {rounded_tap(product_a), rounded_tap(product_b)};
    end
  end

  // 4:3 packing, w0 = {s1[7:0], s0}, w1 = {s2[15:0], s1[23:8]}, w2 = {s3, s2[23:16]}
  logic [1:0]  place;
  logic [23:0] carry;
  logic        emit;
  logic [35:0] packed_word;

  always_comb begin
    emit        = 1'b0;
    packed_word = scaled_word;
    if (scaled_valid) begin
      if (scaled_kind != K_SAMPLE) begin
        emit = 1'b1;
      end else begin
        emit = place != 2'd0;
        case (place)
          2'd1:    packed_word = {TAG_DATA, scaled_sample[7:0], carry};
          2'd2:    packed_word = {TAG_DATA, scaled_sample[15:0], carry[15:0]};
          default: packed_word = {TAG_DATA, scaled_sample, carry[7:0]};
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
      carry <= '0;
    end else if (scaled_valid) begin
      if (scaled_kind != K_SAMPLE) begin
        place <= '0;
      end else begin
        place <= place + 1'b1;
        case (place)
          2'd0:    carry <= scaled_sample;
          2'd1:    carry <= {8'd0, scaled_sample[23:8]};
          2'd2:    carry <= {16'd0, scaled_sample[23:16]};
          default: carry <= '0;
        endcase
      end
    end
  end

  // output queue
  // Entries are counted from the moment they enter the pipeline, so the
  // queue always has room for whatever is still on its way. An entry is
  // counted one clock after its decision, which keeps the decode of the held
  // word off the counter, so the room flag allows for one uncounted entry.
  // The vanish flag is set from the stage before the packer. The room flag
  // compares the count against a limit picked by the two flags, which is exact
  // because an entry is counted before it can vanish and the count stays
  // within the queue depth.
  logic [35:0] queue [OUT_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queued;
  logic [4:0]  committed;
  logic        entered;
  logic        pop;
  logic        vanish;

  assign pop       = out_valid && out_ready;
  assign out_valid = queued != 5'd0;
  assign out_data  = queue[queue_read];

  always_ff @(posedge clk)
    if (emit)
      queue[queue_write] <= packed_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= '0;
      committed   <= '0;
      entered     <= 1'b0;
      vanish      <= 1'b0;
      room        <= 1'b0;
    end else begin
      if (emit)
        queue_write <= queue_write + 1'b1;
      if (pop)
        queue_read <= queue_read + 1'b1;
      queued    <= queued + 5'(emit) - 5'(pop);
      entered   <= enter;
      committed <= committed + 5'(entered) - 5'(pop) - 5'(vanish);
      vanish    <= multiplied_valid && multiplied_kind == K_SAMPLE
                   && (scaled_valid ? scaled_kind != K_SAMPLE || place == 2'd3 : place == 2'd0);

      // Pops are left out of the room flag, which keeps the output handshake
      // off its path and only holds an entry back for a clock.
      case ({entered, vanish})
        2'b10:   room <= committed < 5'(OUT_DEPTH - 2);
        2'b01:   room <= committed < 5'(OUT_DEPTH);
        default: room <= committed < 5'(OUT_DEPTH - 1);
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n) begin
      if (committed > 5'(OUT_DEPTH))
        $error("tap_cal_pack: %0d entries counted for a queue of %0d", committed, OUT_DEPTH);
      if (vanish != (scaled_valid && !emit))
        $error("tap_cal_pack: vanish flag out of step with the packer");
      if (vanish && committed == 5'd0)
        $error("tap_cal_pack: an entry vanished before it was counted");
    end
`endif

endmodule
