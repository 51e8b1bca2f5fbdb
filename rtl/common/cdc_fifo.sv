// Asynchronous first-word-fall-through FIFO with Gray pointers and a clear
// that either side can start. A reset or flush on one side closes that port
// and starts a handshake, in which the write side raises w_clear and the read
// side answers with r_ack or asks for a clear with r_want. Each side clears
// its own pointer synchronously, only while the other port is known to be
// closed, and both ports reopen once both sides have cleared and are out of
// reset.
module cdc_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_flush,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_flush,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  if (DEPTH_LOG2 < 2) begin : depth_check
    $error("cdc_fifo needs DEPTH_LOG2 of 2 or more");
  end

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Write states, bit 1 is w_clear itself so the crossing signal is a flop
  localparam logic [1:0] W_OPEN    = 2'b00;
  localparam logic [1:0] W_REQUEST = 2'b10;
  localparam logic [1:0] W_CLEARED = 2'b11;
  localparam logic [1:0] W_RELEASE = 2'b01;

  // Read states, bit 1 is r_want and bit 0 is r_ack
  localparam logic [1:0] R_OPEN = 2'b00;
  localparam logic [1:0] R_WANT = 2'b10;
  localparam logic [1:0] R_ACK  = 2'b01;

  // Nothing here is reset asynchronously. The pointers and the clear
  // handshake change only on their own clock, so a reset that lands at any
  // phase cannot make the other side see a pointer fall while it is open.
  // The power-up values start a clear, which both sides complete once
  // their clocks run.
  // verilator lint_off PROCASSINIT
  logic [1:0] wr_state     = W_REQUEST;
  logic       wr_again     = 1'b0;
  pointer_t   wr_bin       = '0;
  pointer_t   wr_gray      = '0;
  pointer_t   wr_bin_plus  = pointer_t'(1);
  pointer_t   wr_gray_plus = pointer_t'(1);
  logic       wr_room      = 1'b0;
  pointer_t   rd_bin_at_wr = '0;

  logic [1:0] rd_state     = R_WANT;
  pointer_t   rd_bin       = '0;
  pointer_t   rd_gray      = '0;
  pointer_t   rd_bin_plus  = pointer_t'(1);
  pointer_t   rd_gray_plus = pointer_t'(1);
  logic       rd_filled    = 1'b0;
  pointer_t   wr_bin_at_rd = '0;
  // verilator lint_on PROCASSINIT

  // crossings
  pointer_t rd_gray_at_wr;
  pointer_t wr_gray_at_rd;
  logic     w_clear_at_rd;
  logic     r_want_at_wr;
  logic     r_ack_at_wr;
  logic     rd_rst_at_wr;
  logic     wr_rst_at_rd;

  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : pointer_sync
    sync_bit rd_to_wr (.clk(wr_clk), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
    sync_bit wr_to_rd (.clk(rd_clk), .d(wr_gray[i]), .q(wr_gray_at_rd[i]));
  end

  sync_bit clear_sync      (.clk(rd_clk), .d(wr_state[1]), .q(w_clear_at_rd));
  sync_bit want_sync       (.clk(wr_clk), .d(rd_state[1]), .q(r_want_at_wr));
  sync_bit ack_sync        (.clk(wr_clk), .d(rd_state[0]), .q(r_ack_at_wr));
  // Each side takes its reset through a flop of its own, which asserts at once and
  // releases a clock later, so the reset net that reaches the FIFO's logic is local.
  // The keep attribute stops synthesis from merging it with the same flop elsewhere.
  logic wr_reset_n, rd_reset_n;

  (* keep *) always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_reset_n <= 1'b0;
    else           wr_reset_n <= 1'b1;

  (* keep *) always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) rd_reset_n <= 1'b0;
    else           rd_reset_n <= 1'b1;

  sync_bit rd_reset_sync   (.clk(wr_clk), .d(rd_reset_n),    .q(rd_rst_at_wr));
  sync_bit wr_reset_sync   (.clk(rd_clk), .d(wr_reset_n),    .q(wr_rst_at_rd));

  // write port
  // Full and empty are kept in flops, worked out from the pointer after
  // each edge and the Gray pointer from the other side, so the ports never
  // wait on a comparison. The levels use a registered binary copy of the
  // other pointer, which keeps wr_level an upper and rd_level a lower bound.
  pointer_t wr_used;
  pointer_t wr_bin_next;
  pointer_t wr_gray_next;
  logic     wr_open;
  logic     wr_push;
  logic     wr_clear_start;
  logic     wr_clear_pointer;

  assign wr_used  = wr_bin - rd_bin_at_wr;
  assign wr_open  = wr_state == W_OPEN && wr_reset_n && rd_rst_at_wr && !r_want_at_wr;
  assign wr_ready = wr_open && wr_room;
  assign wr_level = !wr_open || wr_used[DEPTH_LOG2] ? pointer_t'(DEPTH) : wr_used;
  assign wr_push  = wr_valid && wr_ready;

  assign wr_clear_start   = !wr_reset_n || wr_flush || r_want_at_wr || !rd_rst_at_wr;
  assign wr_clear_pointer = wr_state == W_REQUEST && r_ack_at_wr;

  always_comb begin
    wr_bin_next  = wr_bin;
    wr_gray_next = wr_gray;
    if (wr_clear_pointer) begin
      wr_bin_next  = '0;
      wr_gray_next = '0;
    end else if (wr_push) begin
      wr_bin_next  = wr_bin_plus;
      wr_gray_next = wr_gray_plus;
    end
  end

  // Everything a push changes is worked out for both outcomes first, so a
  // push only selects.
  pointer_t wr_full_at;
  logic     room_after_push;
  logic     room_after_hold;

  assign wr_full_at      = {~rd_gray_at_wr[DEPTH_LOG2 -: 2], rd_gray_at_wr[DEPTH_LOG2 - 2:0]};
  assign room_after_push = wr_gray_plus != wr_full_at;
  assign room_after_hold = wr_gray != wr_full_at;

  always_ff @(posedge wr_clk) begin
    rd_bin_at_wr <= from_gray(rd_gray_at_wr);
    wr_bin       <= wr_bin_next;
    wr_gray      <= wr_gray_next;
    if (wr_clear_pointer) begin
      wr_bin_plus  <= pointer_t'(1);
      wr_gray_plus <= pointer_t'(1);
      wr_room      <= 1'b1;
    end else if (wr_push) begin
      wr_bin_plus  <= wr_bin_plus + 1'b1;
      wr_gray_plus <= to_gray(wr_bin_plus + 1'b1);
      wr_room      <= room_after_push;
    end else begin
      wr_room      <= room_after_hold;
    end
  end

  // The next write state is plain logic rather than a case, so that synthesis does not
  // fold its conditions into the enable and reset pins of the state flops, which put
  // five LUTs and two long routes between them at 150 MHz. A reset in W_RELEASE comes
  // after the clear but may reach the read side late, so we run one more clear
  // (wr_again) before opening rather than let the read side start one after new words
  // have gone in.
  logic       in_open, in_request, in_cleared, in_release, release_go;
  logic [1:0] wr_state_next;
  logic       wr_again_next;

  assign in_open    = wr_state == W_OPEN;
  assign in_request = wr_state == W_REQUEST;
  assign in_cleared = wr_state == W_CLEARED;
  assign in_release = wr_state == W_RELEASE;
  assign release_go = !r_ack_at_wr && rd_rst_at_wr && wr_reset_n;

  assign wr_state_next[1] = (in_open && wr_clear_start) || in_request || (in_cleared && !wr_reset_n) ||
                            (in_release && release_go && (wr_again || r_want_at_wr));
  assign wr_state_next[0] = wr_clear_pointer || in_cleared || (in_release && !release_go);
  assign wr_again_next    = (in_release && !release_go && (wr_again || !wr_reset_n)) ||
                            (!in_release && wr_again);

  always_ff @(posedge wr_clk) begin
    wr_state <= wr_state_next;
    wr_again <= wr_again_next;
  end

`ifndef SYNTHESIS
  // the same transitions as a case, for the simulation check
  logic [1:0] case_state_next;
  logic       case_again_next;

  always_comb begin
    case_state_next = wr_state;
    case_again_next = wr_again;
    case (wr_state)
      W_OPEN:
        if (wr_clear_start)
          case_state_next = W_REQUEST;
      W_REQUEST:
        if (wr_clear_pointer)
          case_state_next = W_CLEARED;
      W_CLEARED:
        if (wr_reset_n)
          case_state_next = W_RELEASE;
      default: begin
        if (!wr_reset_n)
          case_again_next = 1'b1;
        if (!r_ack_at_wr && rd_rst_at_wr && wr_reset_n) begin
          case_state_next = wr_again || r_want_at_wr ? W_REQUEST : W_OPEN;
          case_again_next = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge wr_clk)
    if (!$isunknown({wr_state, wr_again, wr_clear_start, r_ack_at_wr, rd_rst_at_wr, r_want_at_wr}) &&
        {wr_state_next, wr_again_next} != {case_state_next, case_again_next})
      $error("cdc_fifo: write state %b again %b goes to %b %b, the case gives %b %b", wr_state,
             wr_again, wr_state_next, wr_again_next, case_state_next, case_again_next);
`endif

  // read port
  pointer_t rd_used;
  pointer_t rd_bin_next;
  pointer_t rd_gray_next;
  logic     rd_open;
  logic     rd_pop;
  logic     rd_clear_start;
  logic     rd_clear_pointer;

  assign rd_used  = wr_bin_at_rd - rd_bin;
  assign rd_open  = rd_state == R_OPEN && rd_reset_n && wr_rst_at_rd && !w_clear_at_rd;
  assign rd_valid = rd_open && rd_filled;
  // The registered write pointer can trail the read pointer by a few
  // words, which shows here as a small negative difference.
  assign rd_level = !rd_open || rd_used[DEPTH_LOG2 -: 2] == 2'b11 ? '0 : rd_used;
  assign rd_pop   = rd_valid && rd_ready;

  assign rd_clear_start   = !rd_reset_n || rd_flush || !wr_rst_at_rd;
  assign rd_clear_pointer = !rd_state[0] && w_clear_at_rd;

  always_comb begin
    rd_bin_next  = rd_bin;
    rd_gray_next = rd_gray;
    if (rd_clear_pointer) begin
      rd_bin_next  = '0;
      rd_gray_next = '0;
    end else if (rd_pop) begin
      rd_bin_next  = rd_bin_plus;
      rd_gray_next = rd_gray_plus;
    end
  end

  logic filled_after_pop;
  logic filled_after_hold;

  assign filled_after_pop  = rd_gray_plus != wr_gray_at_rd;
  assign filled_after_hold = rd_gray != wr_gray_at_rd;

  always_ff @(posedge rd_clk) begin
    wr_bin_at_rd <= from_gray(wr_gray_at_rd);
    rd_bin       <= rd_bin_next;
    rd_gray      <= rd_gray_next;
    if (rd_clear_pointer) begin
      rd_bin_plus  <= pointer_t'(1);
      rd_gray_plus <= pointer_t'(1);
      rd_filled    <= wr_gray_at_rd != '0;
    end else if (rd_pop) begin
      rd_bin_plus  <= rd_bin_plus + 1'b1;
      rd_gray_plus <= to_gray(rd_bin_plus + 1'b1);
      rd_filled    <= filled_after_pop;
    end else begin
      rd_filled    <= filled_after_hold;
    end

    case (rd_state)
      R_OPEN, R_WANT:
        if (rd_clear_pointer)
          rd_state <= R_ACK;
        else if (rd_clear_start)
          rd_state <= R_WANT;
      default:
        // The write side zeroes its pointer a clock before it drops w_clear, but the
        // two cross separately, so we also wait for the zero pointer. Reopening on the
        // flag alone would take rd_filled from the pointer of before the clear.
        if (!w_clear_at_rd && rd_reset_n && wr_rst_at_rd && wr_gray_at_rd == '0)
          rd_state <= R_OPEN;
    endcase
  end

  // storage
  // The read address is the pointer after this edge, so rd_data always
  // holds the word at the read pointer. A word becomes visible here three
  // or more rd_clk edges after it was written, so the word read is never
  // one being written at the same moment. In block RAM, rd_data comes
  // straight from the RAM output (about 4.3 ns after the clock at speed 8),
  // so a reader should take it into a flop before any logic.
  if (DEPTH_LOG2 >= 7) begin : block_ram
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_push)
        memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      rd_data <= memory[rd_bin_next[DEPTH_LOG2-1:0]];
  end else begin : lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_push)
        memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      rd_data <= memory[rd_bin_next[DEPTH_LOG2-1:0]];
  end

endmodule
