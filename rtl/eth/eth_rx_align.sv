// Finds the receive eye of the RGMII input cells on live traffic and parks
// the eth_rx clock in its middle. Each frame is judged by the counter of
// eth_rx that it lands in, and the PLL 4 output that clocks the cells is
// stepped an eighth of a VCO period at a time: later until one phase passes
// PASSES frames in a row, on to the late edge of the eye, back past the start
// to the early edge, and finally to the middle of the two. A frame that fails
// once aligned starts the search again.

module eth_rx_align #(
  // PLL phase steps in one eth_rx period (VCO divider times 8)
  parameter int STEPS = 48,
  // good frames in a row that make a phase pass
  parameter int PASSES = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic ctl,
  input  logic frames_lsb,
  input  logic errors_lsb,

  output logic phase_step,
  output logic phase_earlier,
  output logic aligned
);

  localparam int MIN_FRAME = 32;
  localparam int VERDICT_WAIT = 6;
  localparam int SETTLE = 16;

  // frame watch
  // A frame counts only if it started after the last step had settled, and
  // it passes if the good-frame counter of eth_rx moves just after RX_CTL
  // falls. A frame whose SFD was missed moves neither counter and fails, and
  // so does a good frame that eth_rx drops, which only costs a search.
  logic       ctl_last;
  logic       frames_last;
  logic       errors_last;
  logic       good_frame;
  logic       bad_frame;
  logic [5:0] frame_length;
  logic       frame_counts;
  logic [2:0] verdict_count;
  logic       verdict_seen;
  logic       judged;
  logic       passed;
  logic       quiet;
  logic       step_request;
  logic       step_earlier;
  logic [1:0] step_phase;
  logic [4:0] settle_count;
  logic       stepping;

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
      verdict_seen  <= 1'b0;
      judged        <= 1'b0;
      passed        <= 1'b0;
    end else begin
      ctl_last    <= ctl;
      frames_last <= frames_lsb;
      errors_last <= errors_lsb;
      judged      <= 1'b0;

      if (ctl && !ctl_last) begin
        frame_length <= '0;
        frame_counts <= quiet;
      end else begin
        if (ctl && frame_length != '1)
          frame_length <= frame_length + 6'd1;
        if (stepping)
          frame_counts <= 1'b0;
      end

      if (!ctl && ctl_last && frame_length >= 6'(MIN_FRAME) && frame_counts) begin
        verdict_count <= 3'(VERDICT_WAIT);
        verdict_seen  <= 1'b0;
      end else if (verdict_count != '0) begin
        if (good_frame && !bad_frame)
          verdict_seen <= 1'b1;
        verdict_count <= verdict_count - 3'd1;
        if (verdict_count == 3'd1) begin
          judged <= 1'b1;
          passed <= verdict_seen || (good_frame && !bad_frame);
        end
      end
    end

  // step sequencer
  // PHASEDIR is set a cycle ahead and PHASESTEP is held for two cycles, well
  // over the 5 ns each needs. The PLL moves on the falling edge of PHASESTEP.

  assign stepping = step_phase != '0;
  assign quiet    = !stepping && settle_count == '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_phase    <= '0;
      settle_count  <= '0;
      phase_step    <= 1'b0;
      phase_earlier <= 1'b0;
    end else begin
      if (settle_count != '0)
        settle_count <= settle_count - 5'd1;
      case (step_phase)
        2'd0:
          if (step_request) begin
            phase_earlier <= step_earlier;
            step_phase    <= 2'd1;
          end
        2'd1: begin
          phase_step <= 1'b1;
          step_phase <= 2'd2;
        end
        2'd2: step_phase <= 2'd3;
        default: begin
          phase_step   <= 1'b0;
          step_phase   <= 2'd0;
          settle_count <= 5'(SETTLE);
        end
      endcase
    end

  // search
  typedef enum logic [2:0] {HUNT, LATE, RETURN, EARLY, CENTRE, ALIGNED} search_state_t;
  search_state_t state;

  localparam int COUNT_BITS = $clog2(STEPS) + 3;
  localparam logic signed [COUNT_BITS-1:0] ONE = 1;

  logic signed [COUNT_BITS-1:0] position;
  logic signed [COUNT_BITS-1:0] late_edge;
  logic signed [COUNT_BITS-1:0] target;
  logic [$clog2(PASSES+1)-1:0]  goods;
  logic                         accepted;

  assign accepted = judged && passed && goods == $bits(goods)'(PASSES - 1);
  assign aligned  = state == ALIGNED;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= HUNT;
      position     <= '0;
      late_edge    <= '0;
      target       <= '0;
      goods        <= '0;
      step_request <= 1'b0;
      step_earlier <= 1'b0;
    end else begin
      step_request <= 1'b0;

      if (step_request)
        goods <= '0;
      else if (judged)
        goods <= passed && !accepted ? goods + 1'b1 : '0;

      if (!step_request && !stepping)
        case (state)
          HUNT:
            if (accepted) begin
              state        <= LATE;
              position     <= ONE;
              step_request <= 1'b1;
              step_earlier <= 1'b0;
            end else if (judged && !passed) begin
              step_request <= 1'b1;
              step_earlier <= 1'b0;
            end

          // A run that passes a whole period has no edge, so the start is
          // kept.
          LATE:
            if (accepted && position == COUNT_BITS'(STEPS)) begin
              state <= ALIGNED;
            end else if (accepted) begin
              position     <= position + ONE;
              step_request <= 1'b1;
              step_earlier <= 1'b0;
            end else if (judged && !passed) begin
              late_edge <= position - ONE;
              state     <= RETURN;
            end

          RETURN:
            if (position == -ONE) begin
              state <= EARLY;
            end else begin
              position     <= position - ONE;
              step_request <= 1'b1;
              step_earlier <= 1'b1;
            end

          EARLY:
            if (accepted) begin
              position     <= position - ONE;
              step_request <= 1'b1;
              step_earlier <= 1'b1;
            end else if (judged && !passed) begin
              target <= (position + ONE + late_edge) >>> 1;
              state  <= CENTRE;
            end

          CENTRE:
            if (position == target) begin
              state <= ALIGNED;
            end else begin
              position     <= position + ONE;
              step_request <= 1'b1;
              step_earlier <= 1'b0;
            end

          default:
            if (judged && !passed)
              state <= HUNT;
        endcase
    end

endmodule
