// SDRAM pins of one channel, each registered in its I/O cell
module sdram_io #(
  parameter bit READ_FALLING = 1'b1
) (
  input  logic        clk,
  input  logic        clk_ext,
  input  logic        rst_n,

  input  logic        pin_cke,
  input  logic        pin_cs_n,
  input  logic        pin_ras_n,
  input  logic        pin_cas_n,
  input  logic        pin_we_n,
  input  logic [1:0]  pin_ba,
  input  logic [11:0] pin_a,
  input  logic [3:0]  pin_dqm,
  input  logic [31:0] pin_dq_out,
  input  logic        pin_dq_oe,
  output logic [31:0] pin_dq_in,

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  inout  wire  [31:0] sd_dq,
  output logic [3:0]  sd_dqm
);

  // The I/O registers take the reset synchronously, so the command pins switch
  // to deselect on a clock edge and never glitch through another command. The
  // engine closes its banks before it takes a mem reset, so the cells wait for
  // it: cs_n comes from the engine high only while the engine itself is in reset.
  logic reset;
  assign reset = !rst_n && pin_cs_n;

  // clock forwarded from the shifted copy
  ODDRX1F clock_out (.SCLK(clk_ext), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));

  // command, reset to deselect with masks high
  OFS1P3JX cke_reg   (.SCLK(clk), .SP(1'b1), .PD(reset), .D(pin_cke),   .Q(sd_cke));
  OFS1P3JX cs_reg    (.SCLK(clk), .SP(1'b1), .PD(reset), .D(pin_cs_n),  .Q(sd_cs_n));
  OFS1P3JX ras_reg   (.SCLK(clk), .SP(1'b1), .PD(reset), .D(pin_ras_n), .Q(sd_ras_n));
  OFS1P3JX cas_reg   (.SCLK(clk), .SP(1'b1), .PD(reset), .D(pin_cas_n), .Q(sd_cas_n));
  OFS1P3JX we_reg    (.SCLK(clk), .SP(1'b1), .PD(reset), .D(pin_we_n),  .Q(sd_we_n));

  for (genvar i = 0; i < 4; i++) begin : mask
    OFS1P3JX dqm_reg (.SCLK(clk), .SP(1'b1), .PD(reset), .D(pin_dqm[i]), .Q(sd_dqm[i]));
  end

  // address
  for (genvar i = 0; i < 2; i++) begin : bank
    OFS1P3IX ba_reg (.SCLK(clk), .SP(1'b1), .CD(reset), .D(pin_ba[i]), .Q(sd_ba[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : address
    OFS1P3IX a_reg (.SCLK(clk), .SP(1'b1), .CD(reset), .D(pin_a[i]), .Q(sd_a[i]));
  end

  // data, with one tristate register per pin
  for (genvar i = 0; i < 32; i++) begin : data
    logic out_q, tristate_q, pad_in;

    OFS1P3IX out_reg    (.SCLK(clk), .SP(1'b1), .CD(reset), .D(pin_dq_out[i]), .Q(out_q));
    OFS1P3JX enable_reg (.SCLK(clk), .SP(1'b1), .PD(reset), .D(!pin_dq_oe),    .Q(tristate_q));
    BB pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(sd_dq[i]));

    // Read data are sampled on the falling edge of clk and handed to the next
    // rising edge inside the I/O cell (IDDRX1F, Q1), so no half-cycle path
    // reaches the fabric. An input register on the inverted clock (CLKIMUX=INV)
    // would pack as well, but nextpnr times its output from the rising edge.
    // RST takes the output registers' reset, because the cell has one LSR.
    if (READ_FALLING) begin : falling
      IDDRX1F in_reg (.SCLK(clk), .RST(reset), .D(pad_in), .Q0(), .Q1(pin_dq_in[i]));
    end else begin : rising
      logic sample, word;

      IFS1P3IX in_reg (.SCLK(clk), .SP(1'b1), .CD(reset), .D(pad_in), .Q(sample));

      always_ff @(posedge clk)
        word <= sample;

      assign pin_dq_in[i] = word;
    end
  end

endmodule
