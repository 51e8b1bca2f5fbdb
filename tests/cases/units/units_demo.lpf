# Clock of the resource attribution test design
LOCATE COMP "clk" SITE "N6";
FREQUENCY PORT "clk" 100 MHZ;
