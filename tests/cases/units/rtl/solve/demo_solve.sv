module demo_solve (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] product
);
  logic [17:0] a_held, b_held;

  always_ff @(posedge clk) begin
    a_held  <= a;
    b_held  <= b;
    product <= a_held * b_held;
  end
endmodule
