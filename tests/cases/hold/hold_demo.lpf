# Pins of the hold check test design
LOCATE COMP "clk_global" SITE "P3";
LOCATE COMP "clk_fabric" SITE "AB4";
FREQUENCY PORT "clk_global" 100 MHZ;
FREQUENCY PORT "clk_fabric" 50 MHZ;
LOCATE COMP "data[0]" SITE "AB5";
LOCATE COMP "data[1]" SITE "AB6";
LOCATE COMP "data[2]" SITE "AC7";
LOCATE COMP "data[3]" SITE "AD7";
LOCATE COMP "sample_pin" SITE "AE3";
LOCATE COMP "pin_reg" SITE "AD6";
LOCATE COMP "pin_ddr[0]" SITE "AE6";
LOCATE COMP "pin_ddr[1]" SITE "AE5";
LOCATE COMP "ram_out[0]" SITE "AE4";
LOCATE COMP "ram_out[1]" SITE "AB3";
LOCATE COMP "ram_out[2]" SITE "AC5";
LOCATE COMP "ram_out[3]" SITE "AD4";
LOCATE COMP "fabric_out" SITE "AD3";
