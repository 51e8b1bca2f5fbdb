# Pinout of the iToF image on the LFE5U-85F-8BG756

# oscillator, bank 7
LOCATE COMP "clk25" SITE "C5";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHZ;

# head 0 link, bank 7
# An LVDS input is placed on the true pin and takes its complement with it.
LOCATE COMP "head0_clk" SITE "P6";
IOBUF PORT "head0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "head0_clk" 300 MHZ;
LOCATE COMP "head0_lane[0]" SITE "K6";
IOBUF PORT "head0_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "head0_lane[1]" SITE "K5";
IOBUF PORT "head0_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# head 1 link, bank 7
LOCATE COMP "head1_clk" SITE "N6";
IOBUF PORT "head1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "head1_clk" 300 MHZ;
LOCATE COMP "head1_lane[0]" SITE "L2";
IOBUF PORT "head1_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "head1_lane[1]" SITE "J4";
IOBUF PORT "head1_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# head 2 link, bank 2
LOCATE COMP "head2_clk" SITE "P27";
IOBUF PORT "head2_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "head2_clk" 300 MHZ;
LOCATE COMP "head2_lane[0]" SITE "K27";
IOBUF PORT "head2_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "head2_lane[1]" SITE "K28";
IOBUF PORT "head2_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# head 3 link, bank 2
LOCATE COMP "head3_clk" SITE "N27";
IOBUF PORT "head3_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "head3_clk" 300 MHZ;
LOCATE COMP "head3_lane[0]" SITE "L31";
IOBUF PORT "head3_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "head3_lane[1]" SITE "J29";
IOBUF PORT "head3_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# SDRAM 0 clock, command and address, bank 6
# The SDRAM clock alone has a fast edge. The other SDRAM outputs are slow to limit
# simultaneous switching in the full 3.3 V banks.
LOCATE COMP "sd0_clk" SITE "AB5";
IOBUF PORT "sd0_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd0_cke" SITE "AB6";
IOBUF PORT "sd0_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_cs_n" SITE "AC7";
IOBUF PORT "sd0_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_ras_n" SITE "AD7";
IOBUF PORT "sd0_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_cas_n" SITE "AD6";
IOBUF PORT "sd0_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_we_n" SITE "AE6";
IOBUF PORT "sd0_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_ba[0]" SITE "AE5";
IOBUF PORT "sd0_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_ba[1]" SITE "AE4";
IOBUF PORT "sd0_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[0]" SITE "AB3";
IOBUF PORT "sd0_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[1]" SITE "AB4";
IOBUF PORT "sd0_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[2]" SITE "AC5";
IOBUF PORT "sd0_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[3]" SITE "AD4";
IOBUF PORT "sd0_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[4]" SITE "W2";
IOBUF PORT "sd0_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[5]" SITE "Y1";
IOBUF PORT "sd0_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[6]" SITE "AD3";
IOBUF PORT "sd0_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[7]" SITE "AE3";
IOBUF PORT "sd0_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[8]" SITE "AC3";
IOBUF PORT "sd0_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[9]" SITE "AB2";
IOBUF PORT "sd0_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[10]" SITE "AC2";
IOBUF PORT "sd0_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_a[11]" SITE "AE2";
IOBUF PORT "sd0_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 0 data, bank 6
LOCATE COMP "sd0_dq[0]" SITE "R4";
IOBUF PORT "sd0_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[1]" SITE "T5";
IOBUF PORT "sd0_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[2]" SITE "T4";
IOBUF PORT "sd0_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[3]" SITE "U5";
IOBUF PORT "sd0_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[4]" SITE "U4";
IOBUF PORT "sd0_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[5]" SITE "V4";
IOBUF PORT "sd0_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[6]" SITE "V6";
IOBUF PORT "sd0_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[7]" SITE "V7";
IOBUF PORT "sd0_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[8]" SITE "P2";
IOBUF PORT "sd0_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[9]" SITE "P3";
IOBUF PORT "sd0_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[10]" SITE "R3";
IOBUF PORT "sd0_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[11]" SITE "T3";
IOBUF PORT "sd0_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[12]" SITE "N1";
IOBUF PORT "sd0_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[13]" SITE "P1";
IOBUF PORT "sd0_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[14]" SITE "U2";
IOBUF PORT "sd0_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[15]" SITE "U3";
IOBUF PORT "sd0_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[16]" SITE "R1";
IOBUF PORT "sd0_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[17]" SITE "T2";
IOBUF PORT "sd0_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[18]" SITE "W3";
IOBUF PORT "sd0_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[19]" SITE "Y3";
IOBUF PORT "sd0_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[20]" SITE "T1";
IOBUF PORT "sd0_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[21]" SITE "U1";
IOBUF PORT "sd0_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[22]" SITE "V1";
IOBUF PORT "sd0_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[23]" SITE "W1";
IOBUF PORT "sd0_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[24]" SITE "Y7";
IOBUF PORT "sd0_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[25]" SITE "Y6";
IOBUF PORT "sd0_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[26]" SITE "Y5";
IOBUF PORT "sd0_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[27]" SITE "W5";
IOBUF PORT "sd0_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[28]" SITE "Y4";
IOBUF PORT "sd0_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[29]" SITE "W4";
IOBUF PORT "sd0_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[30]" SITE "AB7";
IOBUF PORT "sd0_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dq[31]" SITE "AC6";
IOBUF PORT "sd0_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 0 masks, bank 6
# The clock-capable pins of bank 6 are left free.
LOCATE COMP "sd0_dqm[0]" SITE "T6";
IOBUF PORT "sd0_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dqm[1]" SITE "U7";
IOBUF PORT "sd0_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dqm[2]" SITE "AB1";
IOBUF PORT "sd0_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd0_dqm[3]" SITE "AC1";
IOBUF PORT "sd0_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 1 clock, command and address, bank 0
LOCATE COMP "sd1_clk" SITE "B3";
IOBUF PORT "sd1_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd1_cke" SITE "B4";
IOBUF PORT "sd1_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_cs_n" SITE "A2";
IOBUF PORT "sd1_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_ras_n" SITE "A3";
IOBUF PORT "sd1_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_cas_n" SITE "A4";
IOBUF PORT "sd1_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_we_n" SITE "A5";
IOBUF PORT "sd1_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[0]" SITE "D7";
IOBUF PORT "sd1_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[1]" SITE "C7";
IOBUF PORT "sd1_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[2]" SITE "B7";
IOBUF PORT "sd1_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[3]" SITE "A7";
IOBUF PORT "sd1_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[4]" SITE "F8";
IOBUF PORT "sd1_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[5]" SITE "E8";
IOBUF PORT "sd1_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[6]" SITE "D8";
IOBUF PORT "sd1_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[7]" SITE "C8";
IOBUF PORT "sd1_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[8]" SITE "B8";
IOBUF PORT "sd1_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[9]" SITE "A8";
IOBUF PORT "sd1_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[10]" SITE "F9";
IOBUF PORT "sd1_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_a[11]" SITE "D9";
IOBUF PORT "sd1_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 1 data, bank 0
LOCATE COMP "sd1_dq[0]" SITE "C9";
IOBUF PORT "sd1_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[1]" SITE "A9";
IOBUF PORT "sd1_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[2]" SITE "F10";
IOBUF PORT "sd1_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[3]" SITE "E10";
IOBUF PORT "sd1_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[4]" SITE "D10";
IOBUF PORT "sd1_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[5]" SITE "C10";
IOBUF PORT "sd1_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[6]" SITE "B10";
IOBUF PORT "sd1_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[7]" SITE "A10";
IOBUF PORT "sd1_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[8]" SITE "F11";
IOBUF PORT "sd1_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[9]" SITE "E11";
IOBUF PORT "sd1_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[10]" SITE "D11";
IOBUF PORT "sd1_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[11]" SITE "C11";
IOBUF PORT "sd1_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[12]" SITE "B11";
IOBUF PORT "sd1_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[13]" SITE "A11";
IOBUF PORT "sd1_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[14]" SITE "F13";
IOBUF PORT "sd1_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[15]" SITE "D13";
IOBUF PORT "sd1_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[16]" SITE "C13";
IOBUF PORT "sd1_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[17]" SITE "A13";
IOBUF PORT "sd1_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[18]" SITE "F14";
IOBUF PORT "sd1_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[19]" SITE "E14";
IOBUF PORT "sd1_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[20]" SITE "D14";
IOBUF PORT "sd1_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[21]" SITE "C14";
IOBUF PORT "sd1_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[22]" SITE "B14";
IOBUF PORT "sd1_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[23]" SITE "A14";
IOBUF PORT "sd1_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[24]" SITE "F15";
IOBUF PORT "sd1_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[25]" SITE "D15";
IOBUF PORT "sd1_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[26]" SITE "C15";
IOBUF PORT "sd1_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[27]" SITE "A15";
IOBUF PORT "sd1_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[28]" SITE "F16";
IOBUF PORT "sd1_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[29]" SITE "E16";
IOBUF PORT "sd1_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[30]" SITE "D16";
IOBUF PORT "sd1_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dq[31]" SITE "C16";
IOBUF PORT "sd1_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 1 bank address and masks, bank 0
# Outputs only on the clock-capable pins, because bank 0 is full.
LOCATE COMP "sd1_ba[0]" SITE "B16";
IOBUF PORT "sd1_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_ba[1]" SITE "A16";
IOBUF PORT "sd1_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dqm[0]" SITE "A17";
IOBUF PORT "sd1_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dqm[1]" SITE "B17";
IOBUF PORT "sd1_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dqm[2]" SITE "C17";
IOBUF PORT "sd1_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd1_dqm[3]" SITE "D17";
IOBUF PORT "sd1_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 2 clock, command and address, bank 3
LOCATE COMP "sd2_clk" SITE "AB28";
IOBUF PORT "sd2_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd2_cke" SITE "AB27";
IOBUF PORT "sd2_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_cs_n" SITE "AC26";
IOBUF PORT "sd2_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_ras_n" SITE "AD26";
IOBUF PORT "sd2_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_cas_n" SITE "AD27";
IOBUF PORT "sd2_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_we_n" SITE "AE27";
IOBUF PORT "sd2_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_ba[0]" SITE "AE28";
IOBUF PORT "sd2_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_ba[1]" SITE "AE29";
IOBUF PORT "sd2_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[0]" SITE "AB30";
IOBUF PORT "sd2_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[1]" SITE "AB29";
IOBUF PORT "sd2_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[2]" SITE "AC28";
IOBUF PORT "sd2_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[3]" SITE "AD29";
IOBUF PORT "sd2_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[4]" SITE "W31";
IOBUF PORT "sd2_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[5]" SITE "Y32";
IOBUF PORT "sd2_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[6]" SITE "AD30";
IOBUF PORT "sd2_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[7]" SITE "AE30";
IOBUF PORT "sd2_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[8]" SITE "AC30";
IOBUF PORT "sd2_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[9]" SITE "AB31";
IOBUF PORT "sd2_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[10]" SITE "AC31";
IOBUF PORT "sd2_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_a[11]" SITE "AE31";
IOBUF PORT "sd2_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 2 data, bank 3
LOCATE COMP "sd2_dq[0]" SITE "R29";
IOBUF PORT "sd2_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[1]" SITE "T28";
IOBUF PORT "sd2_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[2]" SITE "T29";
IOBUF PORT "sd2_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[3]" SITE "U28";
IOBUF PORT "sd2_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[4]" SITE "U29";
IOBUF PORT "sd2_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[5]" SITE "V29";
IOBUF PORT "sd2_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[6]" SITE "V27";
IOBUF PORT "sd2_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[7]" SITE "V26";
IOBUF PORT "sd2_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[8]" SITE "P31";
IOBUF PORT "sd2_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[9]" SITE "P30";
IOBUF PORT "sd2_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[10]" SITE "R30";
IOBUF PORT "sd2_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[11]" SITE "T30";
IOBUF PORT "sd2_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[12]" SITE "N32";
IOBUF PORT "sd2_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[13]" SITE "P32";
IOBUF PORT "sd2_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[14]" SITE "U31";
IOBUF PORT "sd2_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[15]" SITE "U30";
IOBUF PORT "sd2_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[16]" SITE "R32";
IOBUF PORT "sd2_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[17]" SITE "T31";
IOBUF PORT "sd2_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[18]" SITE "W30";
IOBUF PORT "sd2_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[19]" SITE "Y30";
IOBUF PORT "sd2_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[20]" SITE "T32";
IOBUF PORT "sd2_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[21]" SITE "U32";
IOBUF PORT "sd2_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[22]" SITE "V32";
IOBUF PORT "sd2_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[23]" SITE "W32";
IOBUF PORT "sd2_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[24]" SITE "Y26";
IOBUF PORT "sd2_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[25]" SITE "Y27";
IOBUF PORT "sd2_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[26]" SITE "Y28";
IOBUF PORT "sd2_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[27]" SITE "W28";
IOBUF PORT "sd2_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[28]" SITE "Y29";
IOBUF PORT "sd2_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[29]" SITE "W29";
IOBUF PORT "sd2_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[30]" SITE "AB26";
IOBUF PORT "sd2_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dq[31]" SITE "AC27";
IOBUF PORT "sd2_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 2 masks, bank 3
LOCATE COMP "sd2_dqm[0]" SITE "AB32";
IOBUF PORT "sd2_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dqm[1]" SITE "AC32";
IOBUF PORT "sd2_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dqm[2]" SITE "AD32";
IOBUF PORT "sd2_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd2_dqm[3]" SITE "AE32";
IOBUF PORT "sd2_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 3 clock and address, bank 1
LOCATE COMP "sd3_clk" SITE "B29";
IOBUF PORT "sd3_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sd3_a[8]" SITE "B30";
IOBUF PORT "sd3_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[7]" SITE "A30";
IOBUF PORT "sd3_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[6]" SITE "A31";
IOBUF PORT "sd3_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[5]" SITE "A28";
IOBUF PORT "sd3_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[4]" SITE "A29";
IOBUF PORT "sd3_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[3]" SITE "C26";
IOBUF PORT "sd3_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[2]" SITE "D26";
IOBUF PORT "sd3_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[1]" SITE "A26";
IOBUF PORT "sd3_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[0]" SITE "B26";
IOBUF PORT "sd3_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 3 data, bank 1
LOCATE COMP "sd3_dq[0]" SITE "A19";
IOBUF PORT "sd3_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[1]" SITE "B19";
IOBUF PORT "sd3_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[2]" SITE "C19";
IOBUF PORT "sd3_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[3]" SITE "D19";
IOBUF PORT "sd3_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[4]" SITE "E19";
IOBUF PORT "sd3_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[5]" SITE "F19";
IOBUF PORT "sd3_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[6]" SITE "A20";
IOBUF PORT "sd3_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[7]" SITE "C20";
IOBUF PORT "sd3_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[8]" SITE "D20";
IOBUF PORT "sd3_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[9]" SITE "F20";
IOBUF PORT "sd3_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[10]" SITE "A22";
IOBUF PORT "sd3_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[11]" SITE "B22";
IOBUF PORT "sd3_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[12]" SITE "C22";
IOBUF PORT "sd3_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[13]" SITE "D22";
IOBUF PORT "sd3_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[14]" SITE "E22";
IOBUF PORT "sd3_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[15]" SITE "F22";
IOBUF PORT "sd3_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[16]" SITE "A23";
IOBUF PORT "sd3_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[17]" SITE "B23";
IOBUF PORT "sd3_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[18]" SITE "C23";
IOBUF PORT "sd3_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[19]" SITE "D23";
IOBUF PORT "sd3_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[20]" SITE "E23";
IOBUF PORT "sd3_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[21]" SITE "F23";
IOBUF PORT "sd3_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[22]" SITE "A24";
IOBUF PORT "sd3_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[23]" SITE "C24";
IOBUF PORT "sd3_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[24]" SITE "D24";
IOBUF PORT "sd3_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[25]" SITE "F24";
IOBUF PORT "sd3_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[26]" SITE "A25";
IOBUF PORT "sd3_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[27]" SITE "B25";
IOBUF PORT "sd3_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[28]" SITE "C25";
IOBUF PORT "sd3_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[29]" SITE "D25";
IOBUF PORT "sd3_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[30]" SITE "E25";
IOBUF PORT "sd3_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dq[31]" SITE "F25";
IOBUF PORT "sd3_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 3 masks and upper address, bank 1
LOCATE COMP "sd3_dqm[0]" SITE "E17";
IOBUF PORT "sd3_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dqm[1]" SITE "F17";
IOBUF PORT "sd3_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dqm[2]" SITE "A18";
IOBUF PORT "sd3_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_dqm[3]" SITE "C18";
IOBUF PORT "sd3_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[9]" SITE "D18";
IOBUF PORT "sd3_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[10]" SITE "F18";
IOBUF PORT "sd3_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM 3 command, bank 3
# Bank 1 holds only 48 of the 56 channel 3 pins, so these eight are registered
# in bank 3 and their skew to sd3_clk is part of the channel 3 budget.
LOCATE COMP "sd3_cke" SITE "P28";
IOBUF PORT "sd3_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_cs_n" SITE "P29";
IOBUF PORT "sd3_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_ras_n" SITE "R26";
IOBUF PORT "sd3_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_cas_n" SITE "T26";
IOBUF PORT "sd3_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_we_n" SITE "R27";
IOBUF PORT "sd3_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_ba[0]" SITE "T27";
IOBUF PORT "sd3_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_ba[1]" SITE "U27";
IOBUF PORT "sd3_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "sd3_a[11]" SITE "U26";
IOBUF PORT "sd3_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# RGMII receive, bank 2
# rgmii_rxc enters on the PLL input pin because both PCLK pairs of bank 2 carry head clocks.
LOCATE COMP "rgmii_rxc" SITE "C28";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
# an eye search step shortens one eth_rx cycle to 7.83 ns
FREQUENCY NET "eth_rx_clk" 127.7 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "C29";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "C30";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "D29";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "E29";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "F29";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;

# RGMII transmit, bank 2
LOCATE COMP "rgmii_txc" SITE "F28";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B32";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "C31";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "D30";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D31";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "F30";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management, bank 2
LOCATE COMP "phy_mdc" SITE "H27";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "H28";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n" SITE "J27";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# head 0 control, bank 7
# Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs keep the default drive.
# I2C is open drain with its pull-ups on the head board, hence no internal pull.
# A fault input left open by a pulled cable is pulled low and reads as a fault.
LOCATE COMP "head0_scl" SITE "H2";
IOBUF PORT "head0_scl" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head0_sda" SITE "H3";
IOBUF PORT "head0_sda" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head0_trig" SITE "J3";
IOBUF PORT "head0_trig" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head0_illum_en" SITE "K3";
IOBUF PORT "head0_illum_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head0_illum_fault_n" SITE "K2";
IOBUF PORT "head0_illum_fault_n" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "head0_pwr_en" SITE "J1";
IOBUF PORT "head0_pwr_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head0_rst_n" SITE "K1";
IOBUF PORT "head0_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# head 1 control, bank 7
LOCATE COMP "head1_scl" SITE "E3";
IOBUF PORT "head1_scl" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head1_sda" SITE "C1";
IOBUF PORT "head1_sda" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head1_trig" SITE "D1";
IOBUF PORT "head1_trig" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head1_illum_en" SITE "F2";
IOBUF PORT "head1_illum_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head1_illum_fault_n" SITE "E1";
IOBUF PORT "head1_illum_fault_n" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "head1_pwr_en" SITE "F1";
IOBUF PORT "head1_pwr_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head1_rst_n" SITE "H1";
IOBUF PORT "head1_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# head 2 control, bank 2
LOCATE COMP "head2_scl" SITE "H31";
IOBUF PORT "head2_scl" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head2_sda" SITE "H30";
IOBUF PORT "head2_sda" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head2_trig" SITE "J30";
IOBUF PORT "head2_trig" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head2_illum_en" SITE "K30";
IOBUF PORT "head2_illum_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head2_illum_fault_n" SITE "K31";
IOBUF PORT "head2_illum_fault_n" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "head2_pwr_en" SITE "J32";
IOBUF PORT "head2_pwr_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head2_rst_n" SITE "K32";
IOBUF PORT "head2_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# head 3 control, bank 2
LOCATE COMP "head3_scl" SITE "E30";
IOBUF PORT "head3_scl" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head3_sda" SITE "C32";
IOBUF PORT "head3_sda" IO_TYPE=LVCMOS25 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=NONE;
LOCATE COMP "head3_trig" SITE "D32";
IOBUF PORT "head3_trig" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head3_illum_en" SITE "F31";
IOBUF PORT "head3_illum_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head3_illum_fault_n" SITE "E32";
IOBUF PORT "head3_illum_fault_n" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "head3_pwr_en" SITE "F32";
IOBUF PORT "head3_pwr_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "head3_rst_n" SITE "H32";
IOBUF PORT "head3_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# flash, bank 8
# The flash clock is MCLK through USRMCLK and has no entry here.
# The pull-ups hold chip select, WP# and HOLD# inactive while the pins are released.
LOCATE COMP "flash_cs_n" SITE "AG3";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "flash_io[0]" SITE "AK2";
IOBUF PORT "flash_io[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "flash_io[1]" SITE "AJ2";
IOBUF PORT "flash_io[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "flash_io[2]" SITE "AM2";
IOBUF PORT "flash_io[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "flash_io[3]" SITE "AL1";
IOBUF PORT "flash_io[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=UP;
