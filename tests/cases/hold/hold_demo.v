// Test design of the hold check: a global clock, a clock left on fabric routing, an EBR,
// a LUT RAM, registers in the I/O cells and one path between the two clocks.
module hold_demo (
  input  wire       clk_global,
  input  wire       clk_fabric,
  input  wire [3:0] data,
  input  wire       sample_pin,
  output wire       pin_reg,
  output wire [1:0] pin_ddr,
  output reg  [3:0] ram_out,
  output reg        fabric_out
);
  reg [3:0] stage0, stage1;
  reg [17:0] block [0:511];
  reg [17:0] block_out;
  reg [8:0] address;
  reg [3:0] lut_ram [0:15];
  wire sample_fall;
  reg sampled;

  always @(posedge clk_global) begin
    stage0 <= data;
    stage1 <= stage0 ^ {stage0[2:0], stage0[3]};
    address <= address + {5'd0, stage1};
    block[address] <= {stage1, stage0, stage1, stage0, stage1[1:0]};
    block_out <= block[address ^ 9'h1a5];
    lut_ram[stage0] <= stage1;
    sampled <= sample_fall;
    ram_out <= lut_ram[stage1] ^ block_out[3:0] ^ {3'd0, sampled};
  end

  OFS1P3IX pin_register (.SCLK(clk_global), .SP(1'b1), .CD(1'b0), .D(stage1[0]), .Q(pin_reg));
  IDDRX1F pin_sample (.D(sample_pin), .SCLK(clk_global), .RST(1'b0), .Q0(), .Q1(sample_fall));

  // Fabric clock, falling edge, with a crossing from the global clock
  reg [2:0] fabric;
  always @(negedge clk_fabric) begin
    fabric <= {fabric[1:0], stage1[3]};
    fabric_out <= ^fabric;
  end

  ODDRX1F pin_pair (.SCLK(clk_global), .RST(1'b0), .D0(stage1[1]), .D1(stage1[2]), .Q(pin_ddr[0]));
  assign pin_ddr[1] = stage1[3];
endmodule
