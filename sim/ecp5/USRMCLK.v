// Behavioural model of USRMCLK: the user clock toward the configuration clock pin.
// CCLK stands for the pin, so that a testbench can clock a flash model from it.
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);
  wire CCLK = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
