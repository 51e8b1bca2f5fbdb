# The eth_rx clock timed at the 125 MHz that PLL 4 gives, without the eye search's short cycle
# expect: net eth_rx_clk is constrained to 125 MHz, expected 127\.7 MHz
FREQUENCY NET "eth_rx_clk" 125 MHZ;
