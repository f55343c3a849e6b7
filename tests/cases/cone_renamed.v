// ---------------------------------------------------------------------------
// cone_renamed.v  A register of the old netlist renamed
// ---------------------------------------------------------------------------

module cone_case (clk, a, b, c, q1, q2);
  input clk;
  input a;
  input b;
  input c;
  output q1;
  output q2;
  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(c), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_unit.kept$_DFF_P_  (.CLK(clk), .D(n2), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \u_unit.other$_DFF_P_  (.CLK(clk), .D(n3), .QN(q2));
endmodule
