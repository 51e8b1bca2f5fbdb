// Test design of the resource attribution, with instance names of the image's units and,
// when PLANT is set, an instance that belongs to no unit. The units' modules are in rtl/,
// laid out as in the image, so that their source files name their units.
module units_demo #(
  parameter bit PLANT = 1'b0
) (
  input  logic        clk,
  input  logic [17:0] sample,
  input  logic [8:0]  address,
  input  logic        write,
  output logic [35:0] product,
  output logic [35:0] word,
  output logic [7:0]  count,
  output logic [7:0]  stray_count,
  inout  wire  [1:0]  flash_io
);

  logic [17:0] received;
  logic        enable;

  demo_head head0 (.clk, .sample, .received, .product);
  demo_mac eth (.clk, .address, .write, .data({received, received}), .word);
  demo_control control (.clk, .received, .count, .enable);

  // one pin driven by the control unit, one held high
  assign flash_io[0] = enable ? count[0] : 1'bz;
  assign flash_io[1] = 1'b1;

  if (PLANT) begin : planted
    demo_stray stray (.clk, .sample, .count(stray_count));
  end else begin : clean
    assign stray_count = '0;
  end
endmodule

module demo_head (
  input  logic        clk,
  input  logic [17:0] sample,
  output logic [17:0] received,
  output logic [35:0] product
);
  demo_rx rx (.clk, .sample, .received);
  demo_pipe pipe (.clk, .received, .product);
endmodule

module demo_stray (
  input  logic        clk,
  input  logic [17:0] sample,
  output logic [7:0]  count
);
  always_ff @(posedge clk) count <= count + sample[15:8];
endmodule
