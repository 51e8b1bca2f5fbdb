module demo_rx (
  input  logic        clk,
  input  logic [17:0] sample,
  output logic [17:0] received
);
  always_ff @(posedge clk) received <= sample + received;
endmodule
