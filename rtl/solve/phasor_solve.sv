// Phasor solve and blend of one head, one pixel a slot of SLOT_CLOCKS clocks. Six
// vectorings and one rotation share one pipelined CORDIC, and the blend weight comes from
// one small restoring divider, each step at a fixed offset from start, so the control is a
// slot counter and the results appear LATENCY (70) clocks later with done. The schedule is
// in the specification, section *The pixel schedule*.
module phasor_solve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [7:0][11:0] tap_a,
  input  logic [7:0][11:0] tap_b,
  input  logic [13:0]      lg_depth,
  input  logic [9:0]       lg_amp,
  input  logic [5:0]       blend_gain,
  input  logic [15:0]      crt_tol,
  output logic             done,
  output logic [15:0]      depth_full,
  output logic [11:0]      amp_full,
  output logic [15:0]      depth_corr,
  output logic [11:0]      amp_corr,
  output logic [15:0]      t1,
  output logic [15:0]      t2,
  output logic             near_verified,
  output logic [15:0]      near_depth,
  output logic [15:0]      near_phase,
  output logic [7:0]       steps
);

  localparam int SLOT    = itof_pkg::SLOT_CLOCKS;
  localparam int LATENCY = 70;
  localparam int HISTORY = LATENCY / SLOT + 1;

  // schedule offsets
  localparam int ISSUE_ROTATE   = 3;
  localparam int ISSUE_NEAR_80  = 4;
  localparam int ISSUE_NEAR_100 = 5;
  localparam int ISSUE_ERROR    = 21;
  localparam int ISSUE_FULL_100 = 36;
  localparam int ISSUE_FULL_80  = 37;
  localparam int ISSUE_BLEND    = 48;
  localparam int CORDIC_ANGLE   = 17;
  localparam int CORDIC_LENGTH  = 19;

  localparam int ROTATED         = ISSUE_ROTATE + CORDIC_ANGLE;
  localparam int NEAR_80_ANGLE   = ISSUE_NEAR_80 + CORDIC_ANGLE;
  localparam int NEAR_100_ANGLE  = ISSUE_NEAR_100 + CORDIC_ANGLE;
  localparam int NEAR_80_LENGTH  = ISSUE_NEAR_80 + CORDIC_LENGTH;
  localparam int ERROR_LENGTH    = ISSUE_ERROR + CORDIC_LENGTH;
  localparam int FULL_100_ANGLE  = ISSUE_FULL_100 + CORDIC_ANGLE;
  localparam int FULL_80_ANGLE   = ISSUE_FULL_80 + CORDIC_ANGLE;
  localparam int FULL_100_LENGTH = ISSUE_FULL_100 + CORDIC_LENGTH;
  localparam int FULL_80_LENGTH  = ISSUE_FULL_80 + CORDIC_LENGTH;
  localparam int BLEND_LENGTH    = ISSUE_BLEND + CORDIC_LENGTH;

  localparam int HOLD_SETTINGS  = 20;
  localparam int HOLD_OPERANDS  = 22;
  localparam int HOLD_ERROR     = 30;
  localparam int HOLD_NEAR      = 40;
  localparam int HOLD_NEAR_LATE = 60;
  localparam int STALE          = NEAR_80_LENGTH + 3;
  localparam int DIVIDE         = 41;
  localparam int WEIGHT         = DIVIDE + 4;
  localparam int OUTPUT         = LATENCY - 1;

  localparam int R1 = itof_pkg::R1_UNITS;
  localparam int R2 = itof_pkg::R2_UNITS;
  localparam int DEPTH_RANGE = itof_pkg::DEPTH_RANGE;

  // near solve checks
  localparam int         STEP_FLOOR  = 48;
  localparam int         STEP_SHIFT  = 6;
  localparam int         STALE_SHIFT = 6;
  localparam logic [7:0] LATE_STEPS  = 8'hF8;
  localparam logic [3:0] LATE_PAIRS  = 4'hC;

  // ---------------------------------------------------------------------------
  // slot counter

  logic [4:0]         phase;
  logic [4:0]         phase_now;
  logic [4:0]         phase_next;
  logic [HISTORY-1:0] history;
  logic [HISTORY-1:0] history_now;
  logic [HISTORY-1:0] history_next;
  logic [LATENCY:1]   at;

  // A start off the slot grid is legal only with no pixel in flight, and then the
  // history of finished pixels must go, because the phase restarts under it.
  assign phase_now   = start ? 5'd0 : phase;
  assign history_now = !start ? history :
                       phase == 5'd0 ? {history[HISTORY-1:1], 1'b1} : HISTORY'(1);

  always_comb begin
    if (phase_now == 5'(SLOT - 1)) begin
      phase_next   = 5'd0;
      history_next = {history_now[HISTORY-2:0], 1'b0};
    end else begin
      phase_next   = phase_now + 5'd1;
      history_next = history_now;
    end
  end

  // Offsets outside the schedule are decoded too and trimmed by synthesis.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= '0;
      history <= '0;
      at      <= '0;
    end else begin
      phase   <= phase_next;
      history <= history_next;
      for (int o = 1; o <= LATENCY; o++)
        at[o] <= phase_next == 5'(o % SLOT) && history_next[o / SLOT];
    end
  end

  assign done = at[LATENCY];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && start && phase != 5'd0 && |at[LATENCY-1:1])
      $error("phasor_solve: start off the slot grid with a pixel in flight");
`endif

  // ---------------------------------------------------------------------------
  // inputs and operands

  logic [7:0][11:0] tap_a_q;
  logic [7:0][11:0] tap_b_q;
  logic [13:0]      lg_depth_q;
  logic [9:0]       lg_amp_q;
  logic [5:0]       blend_gain_q;
  logic [15:0]      crt_tol_q;

  always_ff @(posedge clk)
    if (start) begin
      tap_a_q      <= tap_a;
      tap_b_q      <= tap_b;
      lg_depth_q   <= lg_depth;
      lg_amp_q     <= lg_amp;
      blend_gain_q <= blend_gain;
      crt_tol_q    <= crt_tol;
    end

  logic [7:0][12:0] difference;

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      difference[k] <= {1'b0, tap_a_q[k]} - {1'b0, tap_b_q[k]};

  function automatic logic signed [14:0] widen(input logic [12:0] value);
    return 15'($signed(value));
  endfunction

  // full solve from all subframes, near solve from subframes 2, 3 and 6, 7
  logic signed [14:0] full_i100, full_q100, full_i80, full_q80;
  logic signed [14:0] near_i100, near_q100, near_i80, near_q80;

  always_ff @(posedge clk) begin
    full_i100 <= widen(difference[0]) - widen(difference[2]);
    full_q100 <= widen(difference[1]) - widen(difference[3]);
    full_i80  <= widen(difference[4]) - widen(difference[6]);
    full_q80  <= widen(difference[5]) - widen(difference[7]);
    near_i100 <= -(widen(difference[2]) <<< 1);
    near_q100 <= -(widen(difference[3]) <<< 1);
    near_i80  <= -(widen(difference[6]) <<< 1);
    near_q80  <= -(widen(difference[7]) <<< 1);
  end

  // tap-sum steps between subframes, bit k for subframe k - 1 to k
  // Like the tap differences these run free on the captured taps, so each register
  // holds one pixel's value for a whole slot, and the compare may take the threshold
  // and the step sizes from registers of different depth.
  logic [7:0][12:0] subframe_sum;
  logic [3:0][13:0] pair_sum;
  logic [7:1][13:0] sum_step;
  logic [15:0]      tap_sum;
  logic [7:1][12:0] step_size;
  logic [10:0]      step_threshold;
  logic [7:0]       steps_now;

  // Complementary samples of one frequency, (0, 2), (1, 3), (4, 6) and (5, 7), cancel on
  // a still surface whatever its tap sum. Any pair that fails sets bit 0 of the steps, and
  // the two pairs of subframes 4 to 7 also stop the near solve from being verified.
  logic [3:0][14:0] pair_total;
  logic [3:0][13:0] pair_size;
  logic [3:0]       pairs_now;

  function automatic logic [13:0] pair_magnitude(input logic [14:0] value);
    return value[14] ? 14'(-value) : 14'(value);
  endfunction

  function automatic logic [12:0] magnitude(input logic [13:0] value);
    return value[13] ? 13'(-value) : 13'(value);
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      subframe_sum[k] <= 13'(tap_a_q[k]) + 13'(tap_b_q[k]);

    for (int k = 0; k < 4; k++)
      pair_sum[k] <= 14'(subframe_sum[2 * k]) + 14'(subframe_sum[2 * k + 1]);
    for (int k = 1; k < 8; k++)
      sum_step[k] <= 14'(subframe_sum[k]) - 14'(subframe_sum[k - 1]);

    tap_sum <= (16'(pair_sum[0]) + 16'(pair_sum[1])) + (16'(pair_sum[2]) + 16'(pair_sum[3]));
    for (int k = 1; k < 8; k++)
      step_size[k] <= magnitude(sum_step[k]);

    step_threshold <= 11'(STEP_FLOOR) + 11'(tap_sum[15:STEP_SHIFT]);

    steps_now[0] <= |pairs_now;
    for (int k = 1; k < 8; k++)
      steps_now[k] <= step_size[k] > 13'(step_threshold);
  end

  always_ff @(posedge clk) begin
    pair_total[0] <= widen(difference[0]) + widen(difference[2]);
    pair_total[1] <= widen(difference[1]) + widen(difference[3]);
    pair_total[2] <= widen(difference[4]) + widen(difference[6]);
    pair_total[3] <= widen(difference[5]) + widen(difference[7]);
    for (int j = 0; j < 4; j++) begin
      pair_size[j] <= pair_magnitude(pair_total[j]);
      pairs_now[j] <= pair_size[j] > 14'(step_threshold);
    end
  end

  // last good value back to a magnitude and an 80 MHz angle
  logic [28:0] rotate_product;
  logic [32:0] angle_product;
  logic [12:0] rotate_magnitude;
  logic [15:0] last_good_angle;
  logic [28:0] rotate_rounded;
  logic [32:0] angle_rounded;

  always_ff @(posedge clk) begin
    rotate_product <= {lg_amp_q, 3'b000} * 16'(itof_pkg::INV_GAIN);
    angle_product  <= {lg_depth_q, 2'b00} * 17'(itof_pkg::DEPTH_TO_T2);
  end

  assign rotate_rounded = rotate_product + 29'(1 << 15);
  assign angle_rounded  = angle_product + 33'(1 << 13);

  always_ff @(posedge clk) begin
    rotate_magnitude <= rotate_rounded[28:16];
    last_good_angle  <= angle_rounded[29:14];
  end

  // ---------------------------------------------------------------------------
  // CORDIC issue

  logic signed [14:0] full_hold_i100, full_hold_q100, full_hold_i80, full_hold_q80;
  logic signed [14:0] error_i, error_q;
  logic signed [14:0] blended_i, blended_q;

  logic               issue_rotate;
  logic               issue_range_100;
  logic signed [14:0] issue_i;
  logic signed [14:0] issue_q;
  logic [15:0]        issue_angle;

  logic signed [18:0] cordic_x;
  logic signed [18:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic [15:0]        cordic_magnitude;
  logic [13:0]        cordic_range;

  // The issue offsets never meet in one clock, so the operands are simply OR-ed.
  always_comb begin
    issue_rotate    = at[ISSUE_ROTATE];
    issue_range_100 = at[ISSUE_FULL_100];
    issue_angle     = at[ISSUE_ROTATE] ? last_good_angle : 16'd0;
    issue_i = ({15{at[ISSUE_ROTATE]}}   & 15'(rotate_magnitude))
            | ({15{at[ISSUE_NEAR_80]}}  & near_i80)
            | ({15{at[ISSUE_NEAR_100]}} & near_i100)
            | ({15{at[ISSUE_ERROR]}}    & error_i)
            | ({15{at[ISSUE_FULL_100]}} & full_hold_i100)
            | ({15{at[ISSUE_FULL_80]}}  & full_hold_i80)
            | ({15{at[ISSUE_BLEND]}}    & blended_i);
    issue_q = ({15{at[ISSUE_NEAR_80]}}  & near_q80)
            | ({15{at[ISSUE_NEAR_100]}} & near_q100)
            | ({15{at[ISSUE_ERROR]}}    & error_q)
            | ({15{at[ISSUE_FULL_100]}} & full_hold_q100)
            | ({15{at[ISSUE_FULL_80]}}  & full_hold_q80)
            | ({15{at[ISSUE_BLEND]}}    & blended_q);
  end

  phasor_cordic cordic (
    .clk             (clk),
    .issue_rotate    (issue_rotate),
    .issue_range_100 (issue_range_100),
    .issue_i         (issue_i),
    .issue_q         (issue_q),
    .issue_angle     (issue_angle),
    .x               (cordic_x),
    .y               (cordic_y),
    .angle           (cordic_angle),
    .magnitude       (cordic_magnitude),
    .range_units     (cordic_range)
  );

  // ---------------------------------------------------------------------------
  // settings and operands that outlive the slot

  logic [15:0] hold_lg_depth;
  logic [9:0]  hold_lg_amp;
  logic [5:0]  hold_blend_gain;
  logic [15:0] hold_crt_tol;
  logic [7:0]  hold_steps_early;
  logic [3:0]  hold_pairs;

  always_ff @(posedge clk) begin
    if (at[HOLD_SETTINGS]) begin
      hold_lg_depth    <= {lg_depth_q, 2'b00};
      hold_lg_amp      <= lg_amp_q;
      hold_blend_gain  <= blend_gain_q;
      hold_crt_tol     <= crt_tol_q;
      hold_steps_early <= steps_now;
      hold_pairs       <= pairs_now;
    end
    if (at[HOLD_OPERANDS]) begin
      full_hold_i100 <= full_i100;
      full_hold_q100 <= full_q100;
      full_hold_i80  <= full_i80;
      full_hold_q80  <= full_q80;
    end
  end

  // ---------------------------------------------------------------------------
  // last good phasor and error vector

  // The rotated value rounds as (x + 2) >> 2. The error near - last good is taken
  // from x directly as (4 * near - x + 1) >> 2, which is the same integer.
  logic signed [19:0] last_good_i_sum, last_good_q_sum;
  logic signed [19:0] error_i_sum, error_q_sum;
  logic signed [13:0] last_good_i, last_good_q;

  assign last_good_i_sum = 20'(cordic_x) + 20'sd2;
  assign last_good_q_sum = 20'(cordic_y) + 20'sd2;
  assign error_i_sum     = 20'($signed({near_i80, 2'b01})) - 20'(cordic_x);
  assign error_q_sum     = 20'($signed({near_q80, 2'b01})) - 20'(cordic_y);

  always_ff @(posedge clk)
    if (at[ROTATED]) begin
      last_good_i <= last_good_i_sum[15:2];
      last_good_q <= last_good_q_sum[15:2];
      error_i     <= error_i_sum[16:2];
      error_q     <= error_q_sum[16:2];
    end

  logic signed [13:0] hold_last_good_i, hold_last_good_q;
  logic signed [14:0] hold_error_i, hold_error_q;

  always_ff @(posedge clk)
    if (at[HOLD_ERROR]) begin
      hold_last_good_i <= last_good_i;
      hold_last_good_q <= last_good_q;
      hold_error_i     <= error_i;
      hold_error_q     <= error_q;
    end

  // ---------------------------------------------------------------------------
  // near solve

  function automatic logic [1:0] nearest_wrap(input logic signed [17:0] gap);
    logic [1:0] count;
    count = 2'd0;
    if (gap > 18'sd7500)  count = 2'd1;
    if (gap > 18'sd22500) count = 2'd2;
    if (gap > 18'sd37500) count = 2'd3;
    return count;
  endfunction

  // A small table, so that synthesis does not spend a DSP on it
  function automatic logic [15:0] range_80(input logic [1:0] count);
    case (count)
      2'd0:    return 16'd0;
      2'd1:    return 16'(R2);
      2'd2:    return 16'(2 * R2);
      default: return 16'(3 * R2);
    endcase
  endfunction

  // The CRT index is bits 18:16 of 4 t1 - 5 t2 + 2**15, and the residual is the
  // magnitude of bits 15:0 of 4 t1 - 5 t2 read as a signed number.
  logic [17:0]        near_angle_80_x5;
  logic signed [19:0] near_crt;
  logic signed [16:0] near_crt_low;
  logic [2:0]         near_index;
  logic [16:0]        near_residual;
  logic [13:0]        near_range;
  logic [16:0]        divisor_base;
  logic signed [17:0] near_last_good_gap;
  logic               near_passed;
  logic               verified;
  logic [1:0]         near_wraps;
  logic [15:0]        depth_near;
  logic [15:0]        near_angle_80;
  logic [15:0]        hold_depth_near;
  logic [15:0]        hold_depth_near_late;

  assign near_crt_low = 17'($signed(near_crt[15:0]));

  // A step at subframe 3 or later means that subframes 2, 3 and 6, 7 saw different
  // surfaces, so a residual inside the tolerance is then a chance pass.
  assign near_passed = near_residual <= 17'(hold_crt_tol)
                       && (hold_steps_early & LATE_STEPS) == '0
                       && (hold_pairs & LATE_PAIRS) == '0;

  always_ff @(posedge clk) begin
    if (at[NEAR_80_ANGLE]) begin
      near_angle_80    <= cordic_angle;
      near_angle_80_x5 <= {cordic_angle, 2'b00} + 18'(cordic_angle);
    end

    if (at[NEAR_100_ANGLE])
      near_crt <= $signed({2'b00, cordic_angle, 2'b00}) - $signed({2'b00, near_angle_80_x5});

    if (at[NEAR_80_LENGTH]) begin
      near_index         <= near_crt[18:16] + 3'(near_crt[15]);
      near_residual      <= near_crt_low[16] ? 17'(-near_crt_low) : 17'(near_crt_low);
      near_range         <= cordic_range;
      divisor_base       <= 17'(cordic_magnitude) + 17'({hold_lg_amp, 3'b001});
      near_last_good_gap <= $signed({2'b00, hold_lg_depth}) - $signed({4'b0000, cordic_range});
    end

    if (at[NEAR_80_LENGTH + 1]) begin
      verified   <= near_passed;
      near_wraps <= near_passed ? near_index[1:0] : nearest_wrap(near_last_good_gap);
    end

    if (at[NEAR_80_LENGTH + 2])
      depth_near <= range_80(near_wraps) + 16'(near_range);

    if (at[HOLD_NEAR])
      hold_depth_near <= depth_near;

    if (at[HOLD_NEAR_LATE])
      hold_depth_near_late <= hold_depth_near;
  end

  // near solve outputs that outlive the slot
  logic        hold_verified, hold_verified_late;
  logic [13:0] hold_near_range, hold_near_range_late;
  logic [15:0] hold_near_angle, hold_near_angle_late;
  logic [7:0]  hold_steps, hold_steps_late;

  always_ff @(posedge clk) begin
    if (at[HOLD_NEAR]) begin
      hold_verified   <= verified;
      hold_near_range <= near_range;
      hold_near_angle <= near_angle_80;
      hold_steps      <= hold_steps_early;
    end
    if (at[HOLD_NEAR_LATE]) begin
      hold_verified_late   <= hold_verified;
      hold_near_range_late <= hold_near_range;
      hold_near_angle_late <= hold_near_angle;
      hold_steps_late      <= hold_steps;
    end
  end

  // stale last good depth, |verified depth - last good depth| > last good depth / 64
  // The depth is taken from depth_near, which equals the verified depth whenever the
  // flag matters, because a pixel that failed its check gets the full weight anyway.
  logic signed [16:0] stale_gap;
  logic [9:0]         stale_limit;
  logic [15:0]        stale_size;
  logic               full_weight;

  always_ff @(posedge clk) begin
    if (at[STALE]) begin
      stale_gap   <= $signed({1'b0, depth_near}) - $signed({1'b0, hold_lg_depth});
      stale_limit <= hold_lg_depth[15:STALE_SHIFT];
    end

    if (at[STALE + 1])
      stale_size <= stale_gap[16] ? 16'(-stale_gap) : 16'(stale_gap);

    if (at[STALE + 2])
      full_weight <= !verified || stale_size > 16'(stale_limit);
  end

  // ---------------------------------------------------------------------------
  // blend weight, min(16, error * gain / (near + 2 last good + 1)), or 16 on full_weight

  // The divisor starts at 16 times the base and halves every clock. The first step
  // decides the clamp at 16, so only four more quotient bits are needed.
  logic [21:0] numerator;
  logic [20:0] divisor;
  logic [21:0] remainder;
  logic [21:0] dividend;
  logic [22:0] trial;
  logic        fits;
  logic [3:0]  quotient;
  logic [4:0]  weight;

  assign dividend = at[DIVIDE] ? numerator : remainder;
  assign trial    = {1'b0, dividend} - {2'b00, divisor};
  assign fits     = !trial[22];

  always_ff @(posedge clk) begin
    if (at[ERROR_LENGTH]) begin
      numerator <= cordic_magnitude * hold_blend_gain;
      divisor   <= {divisor_base, 4'b0000};
    end else begin
      divisor   <= divisor >> 1;
    end

    remainder <= fits ? trial[21:0] : dividend;
    quotient  <= {quotient[2:0], fits};

    if (at[WEIGHT])
      weight <= full_weight || quotient[3] ? 5'd16 : {1'b0, quotient[2:0], fits};
  end

  // ---------------------------------------------------------------------------
  // blended phasor, last good + (weight * error + 8) >> 4

  logic signed [20:0] weighted_i, weighted_q;
  logic signed [20:0] blend_sum_i, blend_sum_q;

  always_ff @(posedge clk)
    if (at[WEIGHT + 1]) begin
      weighted_i <= 21'($signed({1'b0, weight}) * hold_error_i);
      weighted_q <= 21'($signed({1'b0, weight}) * hold_error_q);
    end

  assign blend_sum_i = weighted_i + 21'($signed({hold_last_good_i, 4'b1000}));
  assign blend_sum_q = weighted_q + 21'($signed({hold_last_good_q, 4'b1000}));

  always_ff @(posedge clk)
    if (at[WEIGHT + 2]) begin
      blended_i <= blend_sum_i[18:4];
      blended_q <= blend_sum_q[18:4];
    end

  // ---------------------------------------------------------------------------
  // full solve

  logic [15:0]        full_angle_100;
  logic [15:0]        full_angle_80;
  logic signed [16:0] full_phase_gap;
  logic signed [19:0] full_crt;
  logic [2:0]         full_index;
  logic [13:0]        full_range_100;
  logic [13:0]        full_range_80;
  logic [15:0]        full_magnitude_100;
  logic [16:0]        full_magnitude_sum;
  logic [15:0]        depth_100;
  logic [15:0]        depth_80;
  logic [11:0]        amp_full_q;
  logic signed [16:0] depth_gap;
  logic signed [16:0] depth_gap_wrapped;
  logic signed [17:0] depth_gap_x3;
  logic signed [17:0] depth_average;
  logic [15:0]        depth_full_q;

  // n1 of the CRT table is (index mod 4) + index / 4
  function automatic logic [15:0] range_100(input logic [2:0] index);
    case (index)
      3'd0:          return 16'd0;
      3'd1, 3'd4:    return 16'(R1);
      3'd2, 3'd5:    return 16'(2 * R1);
      3'd3, 3'd6:    return 16'(3 * R1);
      default:       return 16'(4 * R1);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (at[FULL_100_ANGLE])
      full_angle_100 <= cordic_angle;

    if (at[FULL_80_ANGLE]) begin
      full_angle_80  <= cordic_angle;
      full_phase_gap <= $signed({1'b0, full_angle_100}) - $signed({1'b0, cordic_angle});
    end

    if (at[FULL_80_ANGLE + 1])
      full_crt <= 20'($signed({full_phase_gap, 2'b00})) - $signed({4'b0000, full_angle_80});

    if (at[FULL_100_LENGTH]) begin
      full_range_100     <= cordic_range;
      full_magnitude_100 <= cordic_magnitude;
    end

    if (at[FULL_80_LENGTH]) begin
      full_index         <= full_crt[18:16] + 3'(full_crt[15]);
      full_range_80      <= cordic_range;
      full_magnitude_sum <= 17'(full_magnitude_100) + 17'(cordic_magnitude);
    end

    if (at[FULL_80_LENGTH + 1]) begin
      depth_100  <= range_100(full_index) + 16'(full_range_100);
      depth_80   <= range_80(full_index[1:0]) + 16'(full_range_80);
      amp_full_q <= full_magnitude_sum[16:14] != 3'd0 ? 12'd4095 : full_magnitude_sum[13:2];
    end

    if (at[FULL_80_LENGTH + 2])
      depth_gap <= $signed({1'b0, depth_80}) - $signed({1'b0, depth_100});

    if (at[FULL_80_LENGTH + 3])
      if (depth_gap > 17'(DEPTH_RANGE / 2))
        depth_gap_wrapped <= depth_gap - 17'(DEPTH_RANGE);
      else if (depth_gap < -17'(DEPTH_RANGE / 2))
        depth_gap_wrapped <= depth_gap + 17'(DEPTH_RANGE);
      else
        depth_gap_wrapped <= depth_gap;

    // (5 depth_100 + 3 depth_80 + 4) >> 3 as depth_100 + (3 gap + 4) >> 3
    if (at[FULL_80_LENGTH + 4])
      depth_gap_x3 <= 18'(depth_gap_wrapped) + 18'(depth_gap_wrapped <<< 1);

    if (at[FULL_80_LENGTH + 5])
      depth_average <= 18'((21'(depth_gap_x3) + $signed({2'b00, depth_100, 3'b100})) >>> 3);

    if (at[FULL_80_LENGTH + 6])
      if (depth_average < 0)
        depth_full_q <= 16'(depth_average + 18'(DEPTH_RANGE));
      else if (depth_average >= 18'(DEPTH_RANGE))
        depth_full_q <= 16'(depth_average - 18'(DEPTH_RANGE));
      else
        depth_full_q <= 16'(depth_average);
  end

  // ---------------------------------------------------------------------------
  // corrected depth and amplitude

  logic signed [17:0] corrected_gap;
  logic [13:0]        blend_range;
  logic [1:0]         corrected_wraps;
  logic [11:0]        amp_corr_q;

  always_ff @(posedge clk) begin
    if (at[BLEND_LENGTH]) begin
      corrected_gap <= $signed({2'b00, hold_depth_near_late}) - $signed({4'b0000, cordic_range});
      blend_range   <= cordic_range;
      amp_corr_q    <= cordic_magnitude[15:13] != 3'd0 ? 12'd4095 : cordic_magnitude[12:1];
    end

    if (at[BLEND_LENGTH + 1])
      corrected_wraps <= nearest_wrap(corrected_gap);
  end

  // ---------------------------------------------------------------------------
  // outputs

  always_ff @(posedge clk)
    if (!rst_n) begin
      depth_full    <= '0;
      amp_full      <= '0;
      depth_corr    <= '0;
      amp_corr      <= '0;
      t1            <= '0;
      t2            <= '0;
      near_verified <= 1'b0;
      near_depth    <= '0;
      near_phase    <= '0;
      steps         <= '0;
    end else if (at[OUTPUT]) begin
      depth_full    <= depth_full_q;
      amp_full      <= amp_full_q;
      // three wraps plus a full range is 7.5 m, which is depth 0
      depth_corr    <= (corrected_wraps == 2'd3 && blend_range == 14'(R2)) ? '0
                       : range_80(corrected_wraps) + 16'(blend_range);
      amp_corr      <= amp_corr_q;
      t1            <= full_angle_100;
      t2            <= full_angle_80;
      near_verified <= hold_verified_late;
      near_depth    <= hold_verified_late ? hold_depth_near_late : 16'(hold_near_range_late);
      near_phase    <= hold_near_angle_late;
      steps         <= hold_steps_late;
    end

endmodule
