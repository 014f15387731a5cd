// three SLVT cells of six counted, 50% against a limit of 25%
module slvt_bad_leaf(a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
  INVx1_ASAP7_75t_L u_second (.A(n), .Y(y));
endmodule

module slvt_bad(a, clk, y);
  input a;
  input clk;
  output [1:0] y;
  wire n;
  wire \odd.name[0] ;
  slvt_bad_leaf u_left (.a(a), .y(n));
  slvt_bad_leaf u_right (.a(n), .y(\odd.name[0] ));
  BUFx2_ASAP7_75t_SL \u_out.buffer  (.A(\odd.name[0] ), .Y(y[0]));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(a), .QN(y[1]));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
