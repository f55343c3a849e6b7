// ---------------------------------------------------------------------------
// compliance_bad.v  Netlist with banned cells and too much SLVT
// ---------------------------------------------------------------------------

module compliance_bad (clk, a, b, c, y, q);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  AO31x2_ASAP7_75t_L u_ao31 (.A1(a), .A2(b), .A3(c), .B(n1), .Y(n2));
  HB1xp67_ASAP7_75t_L u_hold (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u_inv (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf (.A(n4), .Y(y));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n4), .QN(q));
endmodule
