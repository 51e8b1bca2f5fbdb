// Finds the receive eye of the RGMII input cells on live traffic and parks
// the eth_rx clock in its middle. Each frame is judged by the counter of
// eth_rx that it lands in, and the PLL 4 output that clocks the cells is
// stepped an eighth of a VCO period at a time. The hunt walks earlier from
// the phase after lock, where the fixed-phase budget puts the sample past the
// eye, and turns to walk later if it finds nothing within TURN steps. From
// the first phase that passes, the search walks later to the late edge and
// then earlier to the early edge, and parks in the middle of the two. An
// eth_rx reset leaves PLL 4 at its phase, so a port that has aligned before
// takes up that phase again instead of walking the edges, which would lose
// two frames at each.

module eth_rx_align #(
  // PLL phase steps in one eth_rx period (VCO divider times 8)
  parameter int STEPS = 48,
  // good frames in a row that make a phase pass
  parameter int PASSES = 2,
  // failed frames that make a phase fail at an edge
  parameter int FAILS = 2,
  // steps the hunt walks earlier before it turns
  parameter int TURN = 16,
  // judged frames within which a second failure restarts an aligned port
  parameter int RUN = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic ctl,
  input  logic frames_lsb,
  input  logic errors_lsb,

  output logic phase_step,
  output logic phase_earlier,
  output logic aligned,
  output logic resumed,
  output logic [2:0] search_step,
  output logic [$clog2(STEPS)+2:0] phase
);

  localparam int MIN_FRAME = 32;
  localparam int VERDICT_WAIT = 4;
  localparam int GUARD = 2;
  localparam int COUNT_BITS = $clog2(STEPS) + 3;
  localparam logic signed [COUNT_BITS-1:0] ONE  = 1;
  localparam logic signed [COUNT_BITS-1:0] ZERO = 0;

  logic signed [COUNT_BITS-1:0] position;
  logic signed [COUNT_BITS-1:0] goal;
  logic                         settled;

  // first clock after reset
  logic started;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) started <= 1'b0;
    else        started <= 1'b1;

  // memory of the first run
  // These flops take no reset, so they keep their values through an eth_rx reset
  // and start from their initial values only at configuration. Until the first
  // eth_rx reset after configuration, position counts from the PLL's static phase,
  // so the eye found then is known against it.
  //
  // Whether a relock of PLL 4 keeps the dynamic phase is not known. If it does not,
  // the PLL comes back at its static phase. A resume there is harmless when that
  // phase lies outside the eye, because the first frame fails and the hunt starts
  // from it, and when it lies within a step of the middle. Otherwise the port would
  // sample off the middle, so it searches again.
  // verilator lint_off PROCASSINIT
  logic left_reset = 1'b0;
  logic first_run  = 1'b1;
  logic resumable  = 1'b0;
  // verilator lint_on PROCASSINIT
  logic resume_safe;
  logic parking;

  always_ff @(posedge clk) begin
    if (started)
      left_reset <= 1'b1;
    if (left_reset && !started)
      first_run <= 1'b0;
    if (first_run && parking)
      resumable <= resume_safe;
  end

  // frame watch
  // A frame is judged only if the phase was settled when it started, and no
  // step takes effect while RX_CTL is high, so every judged frame was sampled
  // at one phase. It passes if the good-frame counter of eth_rx moves after
  // RX_CTL falls. A frame whose SFD was missed moves neither counter and
  // fails, and so does one that eth_rx counts as an error for any reason,
  // because the search cannot tell a line error from a sampling error. RX_CTL
  // high in the first clock after reset may be the tail of a frame cut by the
  // reset. Such a frame fails, which costs a hunt nothing, but it is not judged
  // on a resumed port, where it would end the trial.
  logic       ctl_last;
  logic       frames_last;
  logic       errors_last;
  logic       good_frame;
  logic       bad_frame;
  logic [5:0] frame_length;
  logic       frame_counts;
  logic [2:0] verdict_count;
  logic       judged;
  logic       passed;

  assign good_frame = frames_lsb != frames_last;
  assign bad_frame  = errors_lsb != errors_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctl_last      <= 1'b0;
      frames_last   <= 1'b0;
      errors_last   <= 1'b0;
      frame_length  <= '0;
      frame_counts  <= 1'b0;
      verdict_count <= '0;
      judged        <= 1'b0;
      passed        <= 1'b0;
    end else begin
      ctl_last    <= ctl;
      frames_last <= frames_lsb;
      errors_last <= errors_lsb;
      judged      <= 1'b0;

      if (ctl && !ctl_last) begin
        frame_length <= '0;
        frame_counts <= settled && (started || !resumable);
      end else begin
        if (ctl && frame_length != '1)
          frame_length <= frame_length + 6'd1;
        if (!settled)
          frame_counts <= 1'b0;
      end

      if (!ctl && ctl_last && frame_length >= 6'(MIN_FRAME) && frame_counts) begin
        verdict_count <= 3'(VERDICT_WAIT);
      end else if (verdict_count != '0) begin
        verdict_count <= verdict_count - 3'd1;
        if (good_frame || bad_frame) begin
          verdict_count <= '0;
          judged        <= 1'b1;
          passed        <= good_frame && !bad_frame;
        end else if (verdict_count == 3'd1) begin
          judged <= 1'b1;
          passed <= 1'b0;
        end
      end
    end

  // step sequencer
  // PHASEDIR is set a cycle ahead and PHASESTEP is held for at least a
  // cycle, over the 5 ns each needs even in a cycle shortened by a step. The
  // PLL moves on the falling edge of PHASESTEP, so PHASESTEP is held high
  // while RX_CTL is high to keep the step out of the frame.
  typedef enum logic [1:0] {IDLE, DIRECTION, HOLD} step_state_t;
  step_state_t step_state;
  logic [1:0]  guard_count;

  assign settled = step_state == IDLE && position == goal && guard_count == '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_state    <= IDLE;
      guard_count   <= '0;
      position      <= '0;
      phase_step    <= 1'b0;
      phase_earlier <= 1'b0;
    end else begin
      if (guard_count != '0)
        guard_count <= guard_count - 2'd1;
      case (step_state)
        IDLE:
          if (position != goal && !ctl) begin
            phase_earlier <= goal < position;
            step_state    <= DIRECTION;
          end
        DIRECTION: begin
          phase_step <= 1'b1;
          step_state <= HOLD;
        end
        default:
          if (!ctl) begin
            phase_step  <= 1'b0;
            position    <= phase_earlier ? position - ONE : position + ONE;
            guard_count <= 2'(GUARD);
            step_state  <= IDLE;
          end
      endcase
    end

  // search
  typedef enum logic [2:0] {HUNT, LATE, EARLY, CENTRE, ALIGNED} search_state_t;
  search_state_t state;

  logic signed [COUNT_BITS-1:0] origin;
  logic signed [COUNT_BITS-1:0] turn_goal;
  logic signed [COUNT_BITS-1:0] found;
  logic signed [COUNT_BITS-1:0] late_fail;
  logic signed [COUNT_BITS-1:0] middle;
  logic [COUNT_BITS-1:0]        span;
  logic                         trial;
  logic                         turned;
  logic [$clog2(PASSES+1)-1:0]  goods;
  logic [$clog2(FAILS+1)-1:0]   fails;
  logic [$clog2(RUN+1)-1:0]     recent;
  logic                         accepted;
  logic                         rejected;

  assign accepted = judged && passed && goods == $bits(goods)'(PASSES - 1);
  assign rejected = judged && !passed && fails == $bits(fails)'(FAILS - 1);
  assign aligned  = state == ALIGNED;
  assign parking  = state == CENTRE && settled;

  assign search_step = state;
  assign phase       = goal;

  // middle of the eye as EARLY rejects a phase
  // The late edge is late_fail - 1 and the early edge goal + 1, so the sum of the
  // two edges is one adder.
  assign middle = (goal + late_fail) >>> 1;

  // The frame counts start afresh at every new goal. Every judged frame was
  // taken at the goal, because frames are judged only when settled. The turn
  // point, origin less TURN, is kept beside the origin, so that the hunt
  // compares the goal with a flop and not with a difference.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= HUNT;
      goal        <= '0;
      origin      <= '0;
      turn_goal   <= -COUNT_BITS'(TURN);
      found       <= '0;
      late_fail   <= '0;
      span        <= '0;
      turned      <= 1'b0;
      goods       <= '0;
      fails       <= '0;
      recent      <= '0;
      trial       <= 1'b0;
      resumed     <= 1'b0;
      resume_safe <= 1'b0;
    end else if (!started) begin
      // A resumed port is on trial: its first failed frame counts as the first
      // failure of a hunt from that phase.
      if (resumable) begin
        state   <= ALIGNED;
        trial   <= 1'b1;
        resumed <= 1'b1;
      end
    end else if (judged) begin
      goods <= passed ? goods + 1'b1 : '0;
      fails <= passed ? fails : fails + 1'b1;

      case (state)
        HUNT:
          if (accepted) begin
            found <= goal;
            span  <= ONE;
            goal  <= goal + ONE;
            state <= LATE;
          end else if (!passed) begin
            if (!turned && goal == turn_goal) begin
              turned <= 1'b1;
              goal   <= origin + ONE;
            end else begin
              goal <= turned ? goal + ONE : goal - ONE;
            end
          end

        // A run that passes a whole period has no edge, so the first phase
        // that passed is kept, and any phase is as good to resume at.
        LATE:
          if (accepted && span == COUNT_BITS'(STEPS - 1)) begin
            goal        <= found;
            resume_safe <= 1'b1;
            state       <= CENTRE;
          end else if (accepted) begin
            span <= span + 1'b1;
            goal <= goal + ONE;
          end else if (rejected) begin
            late_fail <= goal;
            goal      <= found - ONE;
            state     <= EARLY;
          end

        EARLY:
          if (accepted) begin
            goal <= goal - ONE;
          end else if (rejected) begin
            goal        <= middle;
            resume_safe <= goal >= ZERO || late_fail <= ZERO || (middle >= -ONE && middle <= ONE);
            state       <= CENTRE;
          end

        ALIGNED:
          if (passed) begin
            trial <= 1'b0;
            if (recent != '0)
              recent <= recent - 1'b1;
          end else if (trial || recent != '0) begin
            origin    <= goal;
            turn_goal <= goal - COUNT_BITS'(TURN);
            turned    <= 1'b0;
            trial     <= 1'b0;
            resumed   <= 1'b0;
            state     <= HUNT;
            if (trial)
              goal <= goal - ONE;
          end else begin
            recent <= $bits(recent)'(RUN);
          end

        default: ;
      endcase

      if (accepted || rejected || state == ALIGNED || (state == HUNT && !passed)) begin
        goods <= '0;
        fails <= '0;
      end
    end else if (parking) begin
      recent <= '0;
      state  <= ALIGNED;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && turn_goal != origin - COUNT_BITS'(TURN))
      $error("eth_rx_align: turn_goal %0d, origin %0d", turn_goal, origin);
`endif

endmodule
