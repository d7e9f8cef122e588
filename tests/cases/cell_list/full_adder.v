// The clean case with a full adder, whose sum output is a 3-input XOR, in place of the AND-OR path.
module cells_case (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] a,
  output wire       y
);
  wire sum;
  wire carry;
  wire pick;

  sky130_fd_sc_hd__fa_1 u_adder (.A(a[0]), .B(a[1]), .CIN(a[2]), .COUT(carry), .SUM(sum));
  sky130_fd_sc_hd__o21ai_1 u_or_and (.A1(carry), .A2(a[3]), .B1(sum), .Y(pick));
  sky130_fd_sc_hd__dfrtp_1 u_out (.CLK(clk), .D(pick), .RESET_B(rst_n), .Q(y));
endmodule
