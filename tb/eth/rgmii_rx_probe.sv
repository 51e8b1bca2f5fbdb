// RGMII receive cells on the real pins, for the clock routes of the RGMII budget

module rgmii_rx_probe #(
  // 0 as built, cells on eth_rx; 1 cells on RXC itself
  parameter bit RXC_CAPTURE = 1'b0,
  // 1: a copy of PLL 4 with its feedback taken from the primary clock net of
  // the cells after an explicit DCCA, in place of the PLL of itof_clocks
  parameter bit FEEDBACK_TAP = 1'b0
) (
  input  logic       clk25,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       probe_out
);

  logic mem_clk, mem_ext_clk, proc_clk, eth_tx_clk, eth_tx_clk90, eth_rx_clk, built_rx_clk;
  logic mem_locked, proc_locked, eth_tx_locked, eth_rx_locked;
  logic phase_step, phase_earlier;

  itof_clocks clocks (
    .clk25, .rgmii_rxc, .eth_rx_phase_step(phase_step), .eth_rx_phase_earlier(phase_earlier),
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk, .eth_tx_clk90, .eth_rx_clk(built_rx_clk),
    .mem_locked, .proc_locked, .eth_tx_locked, .eth_rx_locked
  );


  if (FEEDBACK_TAP) begin : tap
    logic output_clock;
    logic unused_lock;

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
      .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("USERCLOCK"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
    ) pll_eth_rx_tap (
      .CLKI(rgmii_rxc), .CLKFB(eth_rx_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
      .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
      .CLKOP(output_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
      .LOCK(unused_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    DCCA tree (.CLKI(output_clock), .CE(1'b1), .CLKO(eth_rx_clk));
  end else begin : built
    assign eth_rx_clk = built_rx_clk;
  end

  // Every net that clocks an I/O cell is moved onto a global by nextpnr, so
  // with RXC_CAPTURE set RXC reaches these cells through general routing, a
  // DCC and the tree.
  logic       capture_clock;
  logic [4:0] pins;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pins          = {rgmii_rxd, rgmii_rx_ctl};
  assign capture_clock = RXC_CAPTURE ? rgmii_rxc : eth_rx_clk;

  for (genvar i = 0; i < 5; i++) begin : cells
    IDDRX1F capture (.D(pins[i]), .SCLK(capture_clock), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  // handover to eth_rx, folded to one pin, and the phase step controls from
  // eth_rx flops, as the eye search drives them
  logic [9:0] taken;

  always_ff @(posedge eth_rx_clk) begin
    taken         <= {rise, fall};
    probe_out     <= ^taken;
    phase_step    <= taken[0];
    phase_earlier <= taken[1];
  end

endmodule
