// A behavioural register, which no structural netlist holds.
module cells_case (
  input  wire clk,
  input  wire d,
  output reg  q
);
  always @(posedge clk) q <= d;
endmodule
