// Lane deskew, line packet framing and the row hold buffer for one head. Each lane
// looks on its own for its start byte after a run of training bytes, the lane that
// shows it first is delayed by the difference in whole bytes, and that same packet is
// framed at once. Every row is written into a hold buffer and is let into the sample
// FIFO only once its CRC, its header and its length have passed, so a failed packet
// leaves nothing behind but an event. The verdict is taken one slot after the CRC,
// when the next byte pair shows whether the packet ended where it should.
module head_rx_framer (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  trained,
  input  logic                  byte_valid,
  input  logic [7:0]            lane0_byte,
  input  logic [7:0]            lane1_byte,
  output logic                  retrain,

  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [35:0]           wr_data,

  output logic                  crc_toggle,
  output logic                  good_toggle,
  output logic                  malformed_toggle,
  output logic                  overflow_toggle
);

  import itof_pkg::*;

  localparam int SLOTS       = PACKET_BYTES / 2;   // 484
  localparam int MAX_SKEW    = 3;
  localparam int QUIET       = 4;
  localparam int BAD_STARTS  = 3;
  localparam int BAD_PACKETS = 8;
  localparam int SILENCE     = 2048;               // slots, 27.3 us
  localparam int HOLD_LOG2   = 9;
  localparam int HOLD        = 1 << HOLD_LOG2;

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  // deskew delay lines
  // The byte compares are made here, on the way into the slot registers, so the
  // framing decisions start from flops. Each byte is compared once as it arrives,
  // and its start and training flags travel down delay lines of their own beside
  // it, so the deskew selects a flag rather than comparing a selected byte. A
  // lane's start byte counts as a hit only after QUIET training bytes, and any
  // other byte there is a stray, so a search that begins inside a packet neither
  // hits nor fails. Hits and strays are taken from the undelayed bytes, which is
  // what the search sees, because it always runs with both delays at zero.
  logic [7:0] line0 [MAX_SKEW];
  logic [7:0] line1 [MAX_SKEW];
  logic [MAX_SKEW-1:0] start_line0, start_line1;
  logic [MAX_SKEW-1:0] train_line0, train_line1;
  logic [1:0] delay0;
  logic [1:0] delay1;
  logic [7:0] next0;
  logic [7:0] next1;
  logic       arrived_start0, arrived_start1;
  logic       arrived_train0, arrived_train1;
  logic       next_start0, next_start1;
  logic       next_train0, next_train1;
  logic [2:0] quiet0;
  logic [2:0] quiet1;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic       train0, train1;
  logic       start0, start1;
  logic       hit0, hit1;
  logic       stray0, stray1;
  logic       cut;
  logic       slot;
  logic [2:0] idle_run;
  logic       idle_quiet;

  assign next0 = delay0 == 2'd0 ? lane0_byte : line0[delay0 - 2'd1];
  assign next1 = delay1 == 2'd0 ? lane1_byte : line1[delay1 - 2'd1];

  assign arrived_start0 = lane0_byte == LINK_START0;
  assign arrived_start1 = lane1_byte == LINK_START1;
  assign arrived_train0 = lane0_byte == LINK_TRAIN;
  assign arrived_train1 = lane1_byte == LINK_TRAIN;
  assign next_start0    = delay0 == 2'd0 ? arrived_start0 : start_line0[delay0 - 2'd1];
  assign next_start1    = delay1 == 2'd0 ? arrived_start1 : start_line1[delay1 - 2'd1];
  assign next_train0    = delay0 == 2'd0 ? arrived_train0 : train_line0[delay0 - 2'd1];
  assign next_train1    = delay1 == 2'd0 ? arrived_train1 : train_line1[delay1 - 2'd1];

  always_ff @(posedge clk) begin
    slot <= byte_valid;
    if (byte_valid) begin
      line0[0] <= lane0_byte;
      line1[0] <= lane1_byte;
      for (int i = 1; i < MAX_SKEW; i++) begin
        line0[i] <= line0[i - 1];
        line1[i] <= line1[i - 1];
      end
      start_line0 <= {start_line0[MAX_SKEW-2:0], arrived_start0};
      start_line1 <= {start_line1[MAX_SKEW-2:0], arrived_start1};
      train_line0 <= {train_line0[MAX_SKEW-2:0], arrived_train0};
      train_line1 <= {train_line1[MAX_SKEW-2:0], arrived_train1};
      byte0  <= next0;
      byte1  <= next1;
      train0 <= next_train0;
      train1 <= next_train1;
      start0 <= next_start0;
      start1 <= next_start1;
      cut    <= next_start0 && next_start1 && idle_quiet;
      hit0   <= arrived_start0 && quiet0 == 3'(QUIET);
      hit1   <= arrived_start1 && quiet1 == 3'(QUIET);
      stray0 <= !arrived_start0 && !arrived_train0 && quiet0 == 3'(QUIET);
      stray1 <= !arrived_start1 && !arrived_train1 && quiet1 == 3'(QUIET);
      if (!arrived_train0)
        quiet0 <= '0;
      else if (quiet0 != 3'(QUIET))
        quiet0 <= quiet0 + 1'b1;
      if (!arrived_train1)
        quiet1 <= '0;
      else if (quiet1 != 3'(QUIET))
        quiet1 <= quiet1 + 1'b1;
    end
  end

  // framing
  typedef enum logic [1:0] {
    F_SEEK, F_HUNT, F_PACKET
  } state_t;

  state_t      state;
  logic        seen0;
  logic        seen1;
  logic [1:0]  age0;
  logic [1:0]  age1;
  logic [1:0]  bad_starts;
  logic [2:0]  bad_packets;
  logic [8:0]  index;
  logic [1:0]  phase;
  logic        keep;
  logic [15:0] crc;
  logic [7:0]  second;
  logic        second_pending;
  logic [7:0]  high;
  logic [7:0]  middle;
  logic [15:0] frame;
  logic        header_bad;
  logic        judge;
  logic        verdict;
  logic        length_bad;
  logic        crc_good;
  logic [11:0] silence;

  // Slots come every other cycle, so the index decodes are refreshed in
  // the cycle between and are steady when the next slot is taken. So is the
  // choice of a slot that writes a row word (put), because keep and phase too
  // change only with a slot.
  logic at_frame, at_header, at_crc;
  logic put;

  always_ff @(posedge clk) begin
    at_frame  <= index == 9'd1;
    at_header <= index == 9'd2;
    at_crc    <= index == 9'(SLOTS - 1);
    put       <= (index == 9'd2 || keep)
              && (index == 9'd2 || index == 9'(SLOTS - 1) || index != 9'd1 && phase != 2'd0);
  end

  logic start_pair;
  logic idle_pair;

  assign start_pair = start0 && start1;
  assign idle_pair  = train0 && train1;

  // The CRC runs over the CRC bytes too, so a good packet leaves zero. The
  // residue is complete in the slot after the CRC and is judged from a flop in
  // the clock after that.
  always_ff @(posedge clk)
    crc_good <= crc == 16'h0000;

  // search
  // A lane that has hit waits up to MAX_SKEW slots for the other. When both
  // have hit, the later one hits in this slot and the earlier one is delayed
  // by its age. The byte after each start byte then arrives in the next slot.
  logic       found0, found1;
  logic [1:0] age_now0, age_now1;
  logic       search_failed;

  assign found0        = seen0 || hit0;
  assign found1        = seen1 || hit1;
  assign age_now0      = seen0 ? age0 + 2'd1 : 2'd0;
  assign age_now1      = seen1 ? age1 + 2'd1 : 2'd0;
  assign search_failed = (seen0 && age0 == 2'(MAX_SKEW)) || (seen1 && age1 == 2'(MAX_SKEW))
                      || stray0 || stray1;

  // hold buffer
  // The pointers carry a wrap bit. Words from hold_commit up to hold_write
  // belong to the row being framed, and a failed row is dropped by moving
  // hold_write back. The row being framed fills the buffer while the rows
  // before it drain, so room is checked at every word. The check is a clock
  // old and one more word can have been written since, so it keeps two free.
  logic [HOLD_LOG2:0] hold_write;
  logic [HOLD_LOG2:0] hold_commit;
  logic [HOLD_LOG2:0] hold_read;
  logic [HOLD_LOG2:0] hold_read_two;
  logic [HOLD_LOG2:0] hold_read_top;
  logic               hold_space;
  logic               hold_we;
  logic [35:0]        hold_word;

  // The fills are compared by the top bit of a single subtraction from copies
  // of the read pointer that run ahead of it, which keeps each compare on the
  // carry chain. A buffer never holds more than HOLD words.
  function automatic logic top_bit(logic [HOLD_LOG2:0] a, logic [HOLD_LOG2:0] b);
    return 1'((a - b) >> HOLD_LOG2);
  endfunction

  // at most HOLD - 2 words: hold_write - hold_read - (HOLD - 1) wraps
  always_ff @(posedge clk)
    hold_space <= top_bit(hold_write, hold_read_top);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= F_SEEK;
      delay0           <= '0;
      delay1           <= '0;
      seen0            <= 1'b0;
      seen1            <= 1'b0;
      age0             <= '0;
      age1             <= '0;
      bad_starts       <= '0;
      bad_packets      <= '0;
      index            <= '0;
      retrain          <= 1'b0;
      keep             <= 1'b0;
      second_pending   <= 1'b0;
      header_bad       <= 1'b0;
      judge            <= 1'b0;
      verdict          <= 1'b0;
      length_bad       <= 1'b0;
      idle_run         <= '0;
      idle_quiet       <= 1'b0;
      silence          <= '0;
      hold_write       <= '0;
      hold_commit      <= '0;
      hold_we          <= 1'b0;
      crc_toggle       <= 1'b0;
      good_toggle      <= 1'b0;
      malformed_toggle <= 1'b0;
      overflow_toggle  <= 1'b0;
    end else begin
      retrain        <= 1'b0;
      second_pending <= 1'b0;
      hold_we        <= 1'b0;
      verdict        <= 1'b0;

      // second byte of a slot goes into the CRC one cycle later
      if (second_pending)
        crc <= crc_byte(crc, second);

      if (hold_we)
        hold_write <= hold_write + 1'b1;

      // verdict, in the clock after the slot that follows the CRC
      if (verdict) begin
        if (length_bad || !crc_good || header_bad) begin
          hold_write <= hold_commit;
          if (length_bad || crc_good)
            malformed_toggle <= ~malformed_toggle;
          else
            crc_toggle <= ~crc_toggle;
          bad_packets <= bad_packets + 1'b1;
          if (bad_packets == 3'(BAD_PACKETS - 1))
            retrain <= 1'b1;
        end else begin
          hold_commit <= hold_write;
          good_toggle <= ~good_toggle;
          bad_packets <= '0;
          silence     <= '0;
        end
      end

      // A running clock with neither packets nor training bytes retrains.
      if (slot && trained) begin
        if (quiet0 == 3'(QUIET) && quiet1 == 3'(QUIET))
          silence <= '0;
        else if (silence == 12'(SILENCE - 1)) begin
          silence <= '0;
          retrain <= 1'b1;
        end else
          silence <= silence + 1'b1;
      end

      if (slot) begin
        idle_run   <= !idle_pair ? 3'd0 : idle_run == 3'(QUIET) ? idle_run : idle_run + 1'b1;
        idle_quiet <= idle_pair && idle_run >= 3'(QUIET - 1);
      end

      if (!trained) begin
        state       <= F_SEEK;
        delay0      <= '0;
        delay1      <= '0;
        seen0       <= 1'b0;
        seen1       <= 1'b0;
        bad_starts  <= '0;
        bad_packets <= '0;
        judge       <= 1'b0;
        verdict     <= 1'b0;
        silence     <= '0;
        hold_we     <= 1'b0;
        hold_write  <= hold_commit;
      end else if (slot) begin
        judge <= 1'b0;
        if (judge) begin
          verdict    <= 1'b1;
          length_bad <= !start_pair && !idle_pair;
        end

        case (state)

          // each lane alone, with no delay
          F_SEEK: begin
            if (search_failed) begin
              seen0      <= 1'b0;
              seen1      <= 1'b0;
              bad_starts <= bad_starts + 1'b1;
              if (bad_starts == 2'(BAD_STARTS - 1))
                retrain <= 1'b1;
            end else if (found0 && found1) begin
              delay0     <= age_now0;
              delay1     <= age_now1;
              seen0      <= 1'b0;
              seen1      <= 1'b0;
              bad_starts <= '0;
              index      <= 9'd1;
              state      <= F_PACKET;
            end else begin
              seen0 <= found0;
              seen1 <= found1;
              age0  <= age_now0;
              age1  <= age_now1;
            end
          end

          // between packets, both lanes deskewed
          F_HUNT: begin
            if (start_pair) begin
              bad_starts <= '0;
              index      <= 9'd1;
              state      <= F_PACKET;
            end else if (!idle_pair) begin
              delay0     <= '0;
              delay1     <= '0;
              bad_starts <= bad_starts + 1'b1;
              state      <= F_SEEK;
              if (bad_starts == 2'(BAD_STARTS - 1))
                retrain <= 1'b1;
            end
          end

          default: begin
            // the frame slot, first after the start bytes, seeds the CRC
            index <= index + 1'b1;
            crc            <= crc_byte(at_frame ? 16'hFFFF : crc, byte0);
            second         <= byte1;
            second_pending <= 1'b1;

            // The next packet's start bytes after a run of training bytes cut
            // this one short. It is dropped as malformed and the new one is
            // framed from here.
            if (cut) begin
              hold_write       <= hold_commit;
              keep             <= 1'b0;
              malformed_toggle <= ~malformed_toggle;
              index            <= 9'd1;
              second_pending   <= 1'b0;
            end else if (at_header) begin
              keep       <= 1'b1;
              header_bad <= byte0[4:0] != 5'd0 || byte1 >= 8'(HEIGHT);
            end else if (at_crc) begin
              judge <= 1'b1;
              state <= F_HUNT;
            end

            // A row that runs out of room is dropped whole.
            if (put && !cut) begin
              if (hold_space) begin
                hold_we <= 1'b1;
              end else begin
                keep            <= 1'b0;
                hold_write      <= hold_commit;
                overflow_toggle <= ~overflow_toggle;
              end
            end
          end

        endcase
      end
    end
  end

  // row word phase
  // The phase is next-state logic of its own rather than part of the block
  // above, which folded the slot, state and cut conditions into the reset and
  // enable pins of its flops. It restarts at the header and steps on every
  // later slot but the CRC slot, as in that block.
  logic       row_slot;
  logic [1:0] phase_next;

  assign row_slot = trained && slot && state != F_SEEK && state != F_HUNT && !cut;

  always_comb begin
    phase_next = phase;
    if (row_slot && at_header)
      phase_next = '0;
    else if (row_slot && !at_crc && !at_frame)
      phase_next = phase == 2'd2 ? 2'd0 : phase + 1'b1;
  end

  always_ff @(posedge clk)
    phase <= phase_next;

  // row words
  // Samples come two in three slots. These registers load in every slot,
  // whatever the state, because a packet sets each of them before its word
  // is written.
  always_ff @(posedge clk)
    if (slot) begin
      if (at_frame)
        frame <= {byte0, byte1};
      if (phase == 2'd0) begin
        high   <= byte0;
        middle <= byte1;
      end else if (phase == 2'd1) begin
        high <= byte1;
      end
      hold_word <= at_header   ? {TAG_ROW_START, frame, byte0[7:5], byte1, 5'd0}
                 : at_crc      ? {TAG_ROW_END, 32'd0}
                 : phase == 2'd1 ? {TAG_DATA, 8'd0, high, middle, byte0}
                 : {TAG_DATA, 8'd0, high, byte0, byte1};
    end

  // hold storage, one block RAM with its output register
  // A fetch reads below hold_commit and a write goes to hold_write, so the
  // word taken is never the one being written. The testbench asserts the rule.
  logic [35:0] hold_data;

  sdram_ram hold_memory (
    .clk, .write(hold_we), .write_address(hold_write[HOLD_LOG2-1:0]), .write_data(hold_word),
    .read(1'b1), .read_address(hold_read[HOLD_LOG2-1:0]), .load(1'b1), .read_data(hold_data));

  // copy to the sample FIFO
  // The FIFO is cleared only together with a reset of this domain, so a word
  // it refuses is just held. A word takes two clocks from the RAM, and a
  // fetch is made only while no more than one word is in flight or waiting,
  // so the skid register always has room. The words left in the buffer are
  // judged from flops a clock old: two or more allow a fetch at once, one
  // only if the clock before made none.
  logic        waiting;
  logic        plenty;
  logic        fetch;
  logic        fetch_ok;
  logic        fetched;
  logic        skid_valid;
  logic [35:0] skid_data;
  logic        out_free;
  logic [2:0]  queued;

  // two or more words ready: hold_commit - hold_read - 2 does not wrap
  always_ff @(posedge clk) begin
    waiting <= hold_read != hold_commit;
    plenty  <= !top_bit(hold_commit, hold_read_two);
  end

  assign queued   = 3'(fetch) + 3'(fetched) + 3'(wr_valid) + 3'(skid_valid);
  assign fetch_ok = (plenty || waiting && !fetch) && queued <= 3'd1;
  assign out_free = !wr_valid || wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_read     <= '0;
      hold_read_two <= (HOLD_LOG2 + 1)'(2);
      hold_read_top <= (HOLD_LOG2 + 1)'(HOLD - 1);
      fetch         <= 1'b0;
      fetched       <= 1'b0;
      skid_valid    <= 1'b0;
      wr_valid      <= 1'b0;
    end else begin
      fetch   <= fetch_ok;
      fetched <= fetch;
      if (fetch_ok) begin
        hold_read     <= hold_read + 1'b1;
        hold_read_two <= hold_read_two + 1'b1;
        hold_read_top <= hold_read_top + 1'b1;
      end

      // A word lands only while the skid register is free or moves on, so
      // the skid register takes every word that lands.
      if (fetched)
        skid_data <= hold_data;
      if (out_free) begin
        wr_valid   <= skid_valid || fetched;
        wr_data    <= skid_valid ? skid_data : hold_data;
        skid_valid <= skid_valid && fetched;
      end else if (fetched) begin
        skid_valid <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // The fill flags are held against the plain compares of the pointers, from a
  // clock after the first reset on.
  logic [HOLD_LOG2:0] used_check, ready_check;
  logic               space_check, plenty_check, checks_valid;
  // verilator lint_off PROCASSINIT
  logic               reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  assign used_check  = hold_write - hold_read;
  assign ready_check = hold_commit - hold_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    space_check  <= !used_check[HOLD_LOG2] && used_check[HOLD_LOG2-1:0] != '1;
    plenty_check <= ready_check > (HOLD_LOG2 + 1)'(1);
    checks_valid <= reset_seen;
    if (checks_valid && (hold_space != space_check || plenty != plenty_check))
      $error("head_rx_framer: fill flag does not match the pointers");
  end
`endif

endmodule
