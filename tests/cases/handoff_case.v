// ---------------------------------------------------------------------------
// handoff_case.v  Small block for the hand-off read-back cases
// ---------------------------------------------------------------------------

module handoff_case (clk, a, y, t);
  input  clk;
  input  a;
  output y;
  output t;

  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(a), .QN(y));
  TIELOx1_ASAP7_75t_L  tie   (.L(t));
endmodule
