// Four PLLs of the image
module itof_clocks (
  input  logic clk25,
  input  logic rgmii_rxc,
  input  logic eth_rx_phase_step,
  input  logic eth_rx_phase_earlier,
  output logic mem_clk,
  output logic mem_ext_clk,
  output logic proc_clk,
  output logic eth_tx_clk,
  output logic eth_tx_clk90,
  output logic eth_rx_clk,
  output logic mem_locked,
  output logic proc_locked,
  output logic eth_tx_locked,
  output logic eth_rx_locked
);

  // mem and mem_ext, VCO 666.7 MHz
  // mem_ext lags mem by 297 degrees (4.125 VCO periods), where the SDRAM read
  // and command windows overlap best, see *Interface timing budgets*, section
  // *Read capture*.
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(1)
  ) pll_mem (
    .CLKI(clk25), .CLKFB(mem_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(mem_clk), .CLKOS(mem_ext_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(mem_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // proc, VCO 630 MHz
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) pll_proc (
    .CLKI(clk25), .CLKFB(proc_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(proc_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(proc_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // eth_tx and its 90 degree copy, VCO 625 MHz
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
  ) pll_eth_tx (
    .CLKI(clk25), .CLKFB(eth_tx_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(eth_tx_clk), .CLKOS(eth_tx_clk90), .CLKOS2(), .CLKOS3(),
    .LOCK(eth_tx_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // eth_rx from RXC on its dedicated PLL input, VCO 750 MHz
  // CLKOP only closes the loop. eth_rx comes from CLKOS, which eth_rx_align
  // steps by an eighth of a VCO period (167 ps) until the receive cells sample
  // in the middle of the eye, so the clock tree, the feedback route and the
  // PHY's duty cycle need no fixed phase, see *Interface timing budgets*,
  // section *RGMII*.
  logic eth_rx_feedback;

  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("ENABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) pll_eth_rx (
    .CLKI(rgmii_rxc), .CLKFB(eth_rx_feedback), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(eth_rx_phase_earlier), .PHASESTEP(eth_rx_phase_step),
    .PHASELOADREG(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(eth_rx_feedback), .CLKOS(eth_rx_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(eth_rx_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

endmodule
