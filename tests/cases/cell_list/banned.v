// The clean case with one 4-input AND-OR-invert gate (a22oi) in place of a21oi.
module hold_bit (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);
  wire next;

  sky130_fd_sc_hd__mux2_1 u_hold (.A0(q), .A1(d), .S(enable), .X(next));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(next), .Q(q));
endmodule

module cells_case (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] enable,
  input  wire [3:0] a,
  output wire [1:0] q,
  output wire       y
);
  wire \sum.lo ;
  wire pick;

  hold_bit \g_bit[0].u_bit (.clk(clk), .enable(enable[0]), .d(a[0]), .q(q[0]));
  hold_bit \g_bit[1].u_bit (.clk(clk), .enable(enable[1]), .d(a[1]), .q(q[1]));

  sky130_fd_sc_hd__a22oi_1 u_and_or (.A1(a[0]), .A2(a[1]), .B1(a[2]), .B2(a[3]), .Y(\sum.lo ));
  sky130_fd_sc_hd__o21ai_1 u_or_and (.A1(a[2]), .A2(a[3]), .B1(\sum.lo ), .Y(pick));
  sky130_fd_sc_hd__dfrtp_1 u_out (.CLK(clk), .D(pick), .RESET_B(rst_n), .Q(y));
  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO());
endmodule
