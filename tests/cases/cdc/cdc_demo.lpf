# Pins of the crossing check test design
LOCATE COMP "clk_a" SITE "N6";
LOCATE COMP "clk_b" SITE "P27";
LOCATE COMP "clk_edge" SITE "P6";
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 80 MHZ;
FREQUENCY PORT "clk_edge" 200 MHZ;
