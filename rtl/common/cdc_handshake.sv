// Word transfer between two clocks with a four-phase request and acknowledge.
// The source holds the word in its own register and raises req. The
// destination takes the word when it sees req, pulses dst_valid and raises
// ack, TAKE clocks later if its user needs them. The source drops req on ack,
// and the destination drops ack on seeing req low, after which the source is
// ready again.
module cdc_handshake #(
  parameter int WIDTH = 32,
  parameter int TAKE  = 0     // destination clocks from dst_valid until its user acts on the word
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  output logic             src_taken,   // one clock, the source sees the word taken
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // The request and acknowledge flops are never reset. An interrupted
  // handshake always runs to its end, so a reset on either side cannot
  // have a word used twice or let the source overwrite the held word early.
  // verilator lint_off PROCASSINIT
  logic             request     = 1'b0;
  logic             acknowledge = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [WIDTH-1:0] held;

  logic request_seen;
  logic acknowledge_seen;
  logic dst_rst_seen;

  sync_bit request_sync     (.clk(dst_clk), .d(request),     .q(request_seen));
  sync_bit acknowledge_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_seen));
  sync_bit dst_reset_sync   (.clk(src_clk), .d(dst_rst_n),   .q(dst_rst_seen));

  // source
  assign src_ready = src_rst_n && dst_rst_seen && !request && !acknowledge_seen;
  assign src_taken = request && acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held    <= src_data;
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // destination
  // With TAKE above 0 the acknowledge waits until the user's flops have acted on the
  // word. A destination reset before then clears those flops and the word is lost
  // there, so the capture is dropped too and the standing request delivers the word
  // again after the reset.
  logic capture, taken, taking;

  assign capture = request_seen && !acknowledge && !taking && dst_rst_n;

  generate
    if (TAKE == 0) begin : at_capture
      assign taking = 1'b0;
      assign taken  = capture;
    end else begin : after_use
      logic [TAKE-1:0] age;

      always_ff @(posedge dst_clk)
        age <= dst_rst_n ? TAKE'({age, capture}) : '0;

      assign taking = |age;
      assign taken  = age[TAKE-1] && dst_rst_n;
    end
  endgenerate

  always_ff @(posedge dst_clk) begin
    if (taken)
      acknowledge <= 1'b1;
    else if (!request_seen && acknowledge)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= capture;
      if (capture)
        dst_data <= held;
    end
  end

endmodule
