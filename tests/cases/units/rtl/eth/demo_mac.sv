module demo_mac (
  input  logic        clk,
  input  logic [8:0]  address,
  input  logic        write,
  input  logic [35:0] data,
  output logic [35:0] word
);
  logic [35:0] memory [512];

  always_ff @(posedge clk) begin
    if (write) memory[address] <= data;
    word <= memory[address];
  end
endmodule
