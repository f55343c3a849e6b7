// ---------------------------------------------------------------------------
// handoff_case_physical.v  Small block with supplies and a decap cell
// ---------------------------------------------------------------------------

module handoff_case (clk, a, y, t, VDD, VSS);
  input  clk;
  input  a;
  output y;
  output t;
  inout  VDD;
  inout  VSS;

  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(a), .QN(y), .VDD(VDD), .VSS(VSS));
  TIELOx1_ASAP7_75t_L  tie   (.L(t), .VDD(VDD), .VSS(VSS));
  DECAPx1_ASAP7_75t_L  decap (.VDD(VDD), .VSS(VSS));
endmodule
