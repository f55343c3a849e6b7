// ---------------------------------------------------------------------------
// handoff_spares_used.v  handoff_spares with its spare flop put to use
// ---------------------------------------------------------------------------

module handoff_spares (clk, a, y);
  input  clk;
  input  a;
  output y;

  wire spare_000_lo_0;

  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(a), .QN(y));
  TIELOx1_ASAP7_75t_L spare_000_tielox1_0 (.L(spare_000_lo_0));
  SDFHx1_ASAP7_75t_L spare_000_sdfhx1_0 (.CLK(clk), .D(a), .SE(spare_000_lo_0), .SI(spare_000_lo_0), .QN());
endmodule
