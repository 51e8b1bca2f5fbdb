module demo_pipe (
  input  logic        clk,
  input  logic [17:0] received,
  output logic [35:0] product
);
  logic [17:0] scaled;

  always_ff @(posedge clk) scaled <= received ^ {received[8:0], received[17:9]};

  demo_solve phasor (.clk, .a(scaled), .b(received), .product);
endmodule
