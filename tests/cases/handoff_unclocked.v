// ---------------------------------------------------------------------------
// handoff_unclocked.v  handoff_spares with an unclocked register of its own
// ---------------------------------------------------------------------------

module handoff_spares (clk, a, y);
  input  clk;
  input  a;
  output y;

  wire spare_000_lo_0;
  wire held_clock;

  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(a), .QN(y));
  TIELOx1_ASAP7_75t_L spare_000_tielox1_0 (.L(spare_000_lo_0));
  SDFHx1_ASAP7_75t_L spare_000_sdfhx1_0 (.CLK(spare_000_lo_0), .D(spare_000_lo_0), .SE(spare_000_lo_0),
    .SI(spare_000_lo_0), .QN());
  TIELOx1_ASAP7_75t_L held_tie (.L(held_clock));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(held_clock), .D(a), .QN());
endmodule
