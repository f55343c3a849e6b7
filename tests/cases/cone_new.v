// ---------------------------------------------------------------------------
// cone_new.v  The same registers, one cone changed, one rebuilt
// ---------------------------------------------------------------------------

module cone_case (clk, a, b, c, q1, q2);
  input clk;
  input a;
  input b;
  input c;
  output q1;
  output q2;
  wire m1;
  wire m2;

  AND2x2_ASAP7_75t_L u_and (.A(b), .B(a), .Y(m1));
  OR2x2_ASAP7_75t_L u_or (.A(a), .B(c), .Y(m2));
  DFFHQNx1_ASAP7_75t_L \u_unit.kept$_DFF_P_  (.CLK(clk), .D(m1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \u_unit.changed$_DFF_P_  (.CLK(clk), .D(m2), .QN(q2));
endmodule
