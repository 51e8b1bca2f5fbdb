// Lane training for one head, which finds each lane's eye and byte boundary.
// With training bytes on both lanes, the taps are swept from 0 to 127 and each
// tap is judged by whether a lane shows one steady rotation of 0xF0. The longest
// run of good taps with one rotation is the eye, and the lane is set to its centre
// with the byte boundary taken from that rotation. A window in which neither lane
// looks like training bytes is taken to be a packet and is tried again without
// counting, so the sweep waits while packets pass and goes on in the idle gaps.
module head_rx_train (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] lane0_bits,     // IDDRX2F Q0..Q3, Q0 in bit 3
  input  logic [3:0] lane1_bits,
  input  logic       retrain,

  output logic       delay_loadn,
  output logic [1:0] delay_move,
  output logic       trained,
  output logic       rerun,          // a training run starts after the lanes were trained

  output logic       byte_valid,     // every other cycle
  output logic [7:0] lane0_byte,
  output logic [7:0] lane1_byte
);

  import itof_pkg::*;

  localparam int TAPS        = 128;
  localparam int WINDOW      = 16;   // slots looked at per try
  localparam int TRIES       = 64;   // windows with training bytes on the other lane
  localparam int SETTLE      = 16;
  localparam int EYE_MINIMUM = 16;   // taps, 400 ps

  // byte extraction
  // verilator lint_off PROCASSINIT
  logic        slot = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [15:0] history0;
  logic [15:0] history1;
  logic [2:0]  boundary0;
  logic [2:0]  boundary1;
  logic [7:0]  raw0;
  logic [7:0]  raw1;
  logic        like0;
  logic        like1;
  logic        raw_valid;

  always_ff @(posedge clk) begin
    history0   <= {history0[11:0], lane0_bits};
    history1   <= {history1[11:0], lane1_bits};
    slot       <= ~slot;
    raw_valid  <= slot;
    byte_valid <= slot;
    if (slot) begin
      raw0       <= history0[15:8];
      raw1       <= history1[15:8];
      lane0_byte <= history0[15 - boundary0 -: 8];
      lane1_byte <= history1[15 - boundary1 -: 8];
    end
  end

  // The rotation r of a training byte, rotl(0xF0, r), gives the boundary 8 - r.
  function automatic logic [7:0] rotated(int r);
    return 8'({LINK_TRAIN, LINK_TRAIN} >> (8 - r));
  endfunction

  // At most one rotation matches, so the hits are ORed into {found, rotation}.
  function automatic logic [3:0] seen_of(logic [7:0] hits);
    logic [2:0] r;
    r = '0;
    for (int i = 0; i < 8; i++)
      r |= hits[i] ? 3'(i) : 3'd0;
    return {|hits, r};
  endfunction

  // A lane sampled on an eye edge returns 0xF0 with a bit at either
  // transition going the wrong way, which still has one run of ones and
  // popcount 3 to 5. Packet bytes rarely look like that for a whole window,
  // so a window of such bytes judges the tap and any other window is tried
  // again.
  function automatic logic training_like(logic [7:0] value);
    logic [3:0] ones;
    logic [3:0] changes;
    logic [7:0] edges;
    edges   = value ^ {value[6:0], value[7]};
    ones    = '0;
    changes = '0;
    for (int i = 0; i < 8; i++) begin
      ones    = ones + 4'(value[i]);
      changes = changes + 4'(edges[i]);
    end
    return changes == 4'd2 && ones >= 4'd3 && ones <= 4'd5;
  endfunction

  // The test as a 256-entry table, judged a stage ahead of its use, because the
  // counting form is too deep for the 150 MHz receive clock.
  function automatic logic [255:0] like_table();
    for (int value = 0; value < 256; value++)
      like_table[value] = training_like(8'(value));
  endfunction

  localparam logic [255:0] LIKE_TABLE = like_table();

  always_ff @(posedge clk)
    if (slot) begin
      like0 <= LIKE_TABLE[history0[15:8]];
      like1 <= LIKE_TABLE[history1[15:8]];
    end

  // Each slot is also compared with the window's reference and, for the check
  // of the boundary, its aligned byte with 0xF0, on the way into the raw and
  // lane registers. The reference is loaded only in a cycle with raw_valid and
  // so never between the compare and its use. The boundary check compares
  // every byte position of the history as it is loaded, a clock ahead, and the
  // slot then picks the boundary's result, which keeps the select and the
  // compare in separate clocks.
  logic [7:0]  reference0;
  logic [7:0]  reference1;
  logic        differ0;
  logic        differ1;
  logic [15:0] loading0;
  logic [15:0] loading1;
  logic [7:0]  trains0;
  logic [7:0]  trains1;
  logic        centred0;
  logic        centred1;

  assign loading0 = {history0[11:0], lane0_bits};
  assign loading1 = {history1[11:0], lane1_bits};

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++) begin
      trains0[b] <= loading0[15 - b -: 8] == LINK_TRAIN;
      trains1[b] <= loading1[15 - b -: 8] == LINK_TRAIN;
    end

  always_ff @(posedge clk)
    if (slot) begin
      differ0  <= history0[15:8] != reference0;
      differ1  <= history1[15:8] != reference1;
      centred0 <= trains0[boundary0];
      centred1 <= trains1[boundary1];
    end

  // tap observation
  typedef enum logic [2:0] {
    T_LOAD, T_SETTLE, T_WINDOW, T_STEP, T_RECORD, T_CENTRE, T_VERIFY, T_DONE
  } state_t;

  state_t      state;
  logic [6:0]  tap;
  logic [4:0]  count;
  logic [4:0]  slots;
  logic [5:0]  tries;
  logic        steady0;
  logic        steady1;
  logic        plain0;
  logic        plain1;
  logic        judged0;
  logic        judged1;
  logic        good0;
  logic        good1;
  logic        ever_trained;
  logic [2:0]  rotation0;
  logic [2:0]  rotation1;
  logic [7:0]  hits0;
  logic [7:0]  hits1;
  logic [3:0]  seen0;
  logic [3:0]  seen1;
  logic        same0;
  logic        same1;
  logic        short0;
  logic        short1;

  // eye tracking, per lane
  logic [6:0] run_start0, run_start1, best_start0, best_start1;
  logic [7:0] run_length0, run_length1, best_length0, best_length1;
  logic [2:0] run_rotation0, run_rotation1, best_rotation0, best_rotation1;
  logic [6:0] centre0, centre1;
  logic       longer0, longer1;
  logic       below0, below1;
  logic       match0, match1;

  // A tap that is good with the rotation of the run so far extends the run.
  // Whether it matches is judged with the lane, so the step only adds.
  logic [7:0] new_length0, new_length1;
  logic [6:0] new_start0, new_start1;

  assign new_length0 = !good0 ? 8'd0 : same0 ? run_length0 + 8'd1 : 8'd1;
  assign new_length1 = !good1 ? 8'd0 : same1 ? run_length1 + 8'd1 : 8'd1;
  assign new_start0  = good0 && !same0 ? tap : run_start0;
  assign new_start1  = good1 && !same1 ? tap : run_start1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= T_LOAD;
      tap          <= '0;
      count        <= '0;
      slots        <= '0;
      tries        <= '0;
      delay_loadn  <= 1'b0;
      delay_move   <= 2'b00;
      trained      <= 1'b0;
      ever_trained <= 1'b0;
      rerun        <= 1'b0;
      boundary0    <= '0;
      boundary1    <= '0;
      judged0      <= 1'b0;
      judged1      <= 1'b0;
      good0        <= 1'b0;
      good1        <= 1'b0;
      run_length0  <= '0;
      run_length1  <= '0;
      best_length0 <= '0;
      best_length1 <= '0;
      short0       <= 1'b1;
      short1       <= 1'b1;
    end else begin
      rerun <= 1'b0;
      if (trained)
        ever_trained <= 1'b1;

      case (state)

        // all taps to DEL_VALUE (0)
        T_LOAD: begin
          trained      <= 1'b0;
          delay_loadn  <= 1'b0;
          delay_move   <= 2'b00;
          tap          <= '0;
          run_length0  <= '0;
          run_length1  <= '0;
          best_length0 <= '0;
          best_length1 <= '0;
          short0       <= 1'b1;
          short1       <= 1'b1;
          boundary0    <= '0;
          boundary1    <= '0;
          count        <= count + 1'b1;
          if (count == 5'd7) begin
            delay_loadn <= 1'b1;
            count       <= '0;
            state       <= T_SETTLE;
          end
        end

        // MOVE high for four cycles, then wait for the new delay to show
        T_SETTLE: begin
          count <= count + 1'b1;
          if (count == 5'd3)
            delay_move <= 2'b00;
          if (count == 5'(SETTLE - 1)) begin
            count   <= '0;
            slots   <= '0;
            tries   <= '0;
            judged0 <= 1'b0;
            judged1 <= 1'b0;
            good0   <= 1'b0;
            good1   <= 1'b0;
            state   <= T_WINDOW;
          end
        end

        // one window of slots on both lanes, repeated for a lane not yet judged
        T_WINDOW: begin
          if (raw_valid && slots != 5'(WINDOW))
            slots <= slots + 1'b1;
          if (slots == 5'(WINDOW)) begin
            slots <= '0;
            if (plain0 || plain1)
              tries <= tries + 1'b1;
            if (!judged0 && plain0) begin
              judged0   <= 1'b1;
              good0     <= steady0 && seen0[3];
              rotation0 <= seen0[2:0];
              same0     <= match0;
            end
            if (!judged1 && plain1) begin
              judged1   <= 1'b1;
              good1     <= steady1 && seen1[3];
              rotation1 <= seen1[2:0];
              same1     <= match1;
            end
            if ((judged0 || plain0) && (judged1 || plain1) || (plain0 || plain1) && tries == 6'(TRIES - 1))
              state <= T_STEP;
          end
        end

        // extend or restart the run of good taps
        T_STEP: begin
          run_length0 <= new_length0;
          run_length1 <= new_length1;
          run_start0  <= new_start0;
          run_start1  <= new_start1;
          if (good0)
            run_rotation0 <= rotation0;
          if (good1)
            run_rotation1 <= rotation1;
          state <= T_RECORD;
        end

        // keep the longest run and move on, in the second cycle
        T_RECORD: begin
          count <= 5'd1;
          if (count != '0) begin
            if (longer0) begin
              best_length0   <= run_length0;
              short0         <= run_length0 < 8'(EYE_MINIMUM);
              best_start0    <= run_start0;
              best_rotation0 <= run_rotation0;
            end
            if (longer1) begin
              best_length1   <= run_length1;
              short1         <= run_length1 < 8'(EYE_MINIMUM);
              best_start1    <= run_start1;
              best_rotation1 <= run_rotation1;
            end
            count <= '0;
            if (tap == 7'(TAPS - 1)) begin
              delay_loadn <= 1'b0;
              state       <= T_CENTRE;
            end else begin
              tap        <= tap + 1'b1;
              delay_move <= 2'b11;
              state      <= T_SETTLE;
            end
          end
        end

        // back to tap 0, then up to each lane's centre, one MOVE pulse per four cycles
        T_CENTRE: begin
          count <= count + 1'b1;
          if (short0 || short1) begin
            rerun <= ever_trained;
            state <= T_LOAD;
          end else if (!delay_loadn) begin
            tap <= '0;
            if (count == 5'd7) begin
              delay_loadn <= 1'b1;
              count       <= '0;
            end
          end else if (count[1:0] == 2'd0) begin
            delay_move <= {below1, below0};
          end else if (count[1:0] == 2'd2) begin
            delay_move <= 2'b00;
            if (delay_move == 2'b00) begin
              boundary0 <= 3'd0 - best_rotation0;
              boundary1 <= 3'd0 - best_rotation1;
              count     <= '0;
              state     <= T_VERIFY;
            end else begin
              tap <= tap + 1'b1;
            end
          end
        end

        // both lanes must now show 0xF0 itself
        T_VERIFY: begin
          if (count != 5'(SETTLE - 1)) begin
            count <= count + 1'b1;
            slots <= '0;
            tries <= '0;
          end else if (byte_valid) begin
            slots <= slots + 1'b1;
          end else if (slots == 5'(WINDOW)) begin
            slots <= '0;
            if (plain0 && plain1)
              tries <= tries + 1'b1;
            if (steady0 && steady1)
              state <= T_DONE;
            else if (plain0 && plain1 && tries == 6'(TRIES - 1)) begin
              rerun <= ever_trained;
              state <= T_LOAD;
            end
          end
        end

        default: begin
          trained <= 1'b1;
          if (retrain) begin
            trained <= 1'b0;
            rerun   <= 1'b1;
            count   <= '0;
            state   <= T_LOAD;
          end
        end

      endcase
    end
  end

  // window flags
  // A lane stays plain while every slot of the window looks like a training
  // byte, and steady while every slot equals the first (or, in T_VERIFY, is
  // 0xF0 itself). The flags are kept apart from the state register, so their
  // next value is a small function of flops.
  logic take;
  logic first;
  logic verifying;

  assign verifying = state == T_VERIFY;
  assign first     = slots == '0;
  assign take      = raw_valid && (state == T_WINDOW && slots != 5'(WINDOW)
                                   || verifying && count == 5'(SETTLE - 1));

  always_ff @(posedge clk)
    if (take) begin
      plain0  <= like0 && (first || plain0);
      plain1  <= like1 && (first || plain1);
      steady0 <= verifying ? centred0 && (first || steady0) : first || steady0 && !differ0;
      steady1 <= verifying ? centred1 && (first || steady1) : first || steady1 && !differ1;
      if (first && !verifying) begin
        reference0 <= raw0;
        reference1 <= raw1;
      end
    end

  // Comparisons are taken from flops a clock or more before their use, to keep
  // carry chains and decodes out of the enables of the state registers. The
  // rotation seen (a compare with each rotation, then their encoding) and its
  // match with the run settle while the window is still being looked at, as
  // the reference is loaded with its first slot. The run
  // lengths change in T_STEP and are compared with the best runs in the second
  // cycle of T_RECORD. The centres settle during the eight LOADN cycles, in
  // which the tap is already held at zero, and a tap that steps is compared
  // with them two clocks before the next MOVE.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      hits0[r] <= reference0 == rotated(r);
      hits1[r] <= reference1 == rotated(r);
    end
    seen0   <= seen_of(hits0);
    seen1   <= seen_of(hits1);
    match0  <= run_length0 != 0 && seen0[2:0] == run_rotation0;
    match1  <= run_length1 != 0 && seen1[2:0] == run_rotation1;
    longer0 <= run_length0 > best_length0;
    longer1 <= run_length1 > best_length1;
    centre0 <= best_start0 + 7'((best_length0 - 8'd1) >> 1);
    centre1 <= best_start1 + 7'((best_length1 - 8'd1) >> 1);
    below0  <= tap < centre0;
    below1  <= tap < centre1;
  end

endmodule
