// RGMII receive cells on the real pins, for the clock routes of the RGMII budget

module rgmii_rx_probe #(
  // 0 as built, cells on eth_rx; 1 cells on RXC itself
  parameter bit RXC_CAPTURE = 1'b0
) (
  input  logic       clk25,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       probe_out
);

  logic mem_clk, mem_ext_clk, proc_clk, eth_tx_clk, eth_tx_clk90, eth_rx_clk;
  logic mem_locked, proc_locked, eth_tx_locked, eth_rx_locked;

  itof_clocks clocks (
    .clk25, .rgmii_rxc,
    .mem_clk, .mem_ext_clk, .proc_clk, .eth_tx_clk, .eth_tx_clk90, .eth_rx_clk,
    .mem_locked, .proc_locked, .eth_tx_locked, .eth_rx_locked
  );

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

  // handover to eth_rx, folded to one pin
  logic [9:0] taken;

  always_ff @(posedge eth_rx_clk) begin
    taken     <= {rise, fall};
    probe_out <= ^taken;
  end

endmodule
