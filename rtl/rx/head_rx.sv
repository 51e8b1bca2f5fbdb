// LVDS receiver of one head: edge clock, input delays, 1:4 gearboxes and the core.
// The forwarded clock drives ECLKSYNCB at 300 MHz and CLKDIVF makes the 150 MHz
// SCLK. Each lane passes a DELAYF, which the core trains, and an IDDRX2F that
// gives four bits a lane per SCLK. The link monitor in the core stops and starts
// the clock network in order, so SCLK and the gearboxes always come out of reset in
// step with ECLK.
module head_rx (
  input  logic        clk_pad,
  input  logic [1:0]  lane_pad,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        rx_enable,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic        rx_clk_mon,
  output logic        aligned,
  output logic        crc_error,
  output logic        row_malformed,   // bad header or wrong length, one clock
  output logic        retrain,         // a training run starts after the first, one clock
  output logic [9:0]  rx_level,        // sample FIFO level, words
  output logic        overflow,
  output logic        link_up,
  output logic        link_lost,
  output logic        running          // receive domain out of reset, seen in mem
);

  // edge clock
  logic eclk;
  logic sclk;
  logic eclk_stop;
  logic clock_reset;

  ECLKSYNCB edge_sync (.ECLKI(clk_pad), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(clock_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // lanes
  logic       delay_loadn;
  logic [1:0] delay_move;
  logic [1:0] lane_delayed;
  logic [3:0] lane_bits [2];

  for (genvar i = 0; i < 2; i++) begin : lane
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pad[i]), .LOADN(delay_loadn), .MOVE(delay_move[i]), .DIRECTION(1'b0),
      .Z(lane_delayed[i]), .CFLAG());
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearbox (
      .D(lane_delayed[i]), .SCLK(sclk), .ECLK(eclk), .RST(clock_reset), .ALIGNWD(1'b0),
      .Q0(lane_bits[i][3]), .Q1(lane_bits[i][2]), .Q2(lane_bits[i][1]), .Q3(lane_bits[i][0]));
  end

  head_rx_core core (
    .sclk,
    .lane0_bits(lane_bits[0]), .lane1_bits(lane_bits[1]),
    .delay_loadn, .delay_move, .rx_clk_mon,
    .mem_clk, .mem_rst_n, .rx_enable, .eclk_stop, .clock_reset,
    .out_valid, .out_ready, .out_data,
    .aligned, .crc_error, .row_malformed, .retrain, .rx_level, .overflow, .link_up, .link_lost,
    .running);

endmodule
