module demo_control (
  input  logic        clk,
  input  logic [17:0] received,
  output logic [7:0]  count,
  output logic        enable
);
  always_ff @(posedge clk) begin
    count  <= count + received[7:0];
    enable <= received[17];
  end
endmodule
