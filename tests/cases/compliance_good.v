// ---------------------------------------------------------------------------
// compliance_good.v  Netlist on the restricted list with some SLVT
// ---------------------------------------------------------------------------

module compliance_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(y));
endmodule

module compliance_good (clk, a, b, q, z);
  input clk;
  input a;
  input b;
  output q;
  output z;
  wire n1;
  wire n2;
  wire n3;

  compliance_leaf u_first (.a(a), .b(b), .y(n1));
  compliance_leaf u_second (.a(n1), .b(b), .y(n2));
  AOI22x1_ASAP7_75t_SL u_aoi (.A1(a), .A2(b), .B1(n1), .B2(n2), .Y(n3));
  TIEHIx1_ASAP7_75t_L u_tie (.H(z));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
