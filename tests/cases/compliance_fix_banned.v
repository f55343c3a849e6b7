// ---------------------------------------------------------------------------
// compliance_fix_banned.v  A fix that brings in a hold buffer below x1
// ---------------------------------------------------------------------------

module compliance_fix_banned (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire spare_000_hi_0;
  wire spare_000_lo_0;
  wire spare_001_lo_0;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  AOI22x1_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B1(n2), .B2(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap ();
  NAND2x1_ASAP7_75t_L spare_000_nand2x1_0 (.A(spare_000_lo_0), .B(spare_000_lo_0), .Y());
  NOR2x1_ASAP7_75t_L spare_000_nor2x1_0 (.A(spare_000_hi_0), .B(spare_000_hi_0), .Y());
  SDFHx1_ASAP7_75t_L spare_000_sdfhx1_0 (.CLK(clk), .D(n1), .SE(spare_000_lo_0), .SI(spare_000_lo_0), .QN());
  TIEHIx1_ASAP7_75t_L spare_000_tiehix1_0 (.H(spare_000_hi_0));
  TIELOx1_ASAP7_75t_L spare_000_tielox1_0 (.L(spare_000_lo_0));
  NAND2x1_ASAP7_75t_SL spare_001_nand2x1_0 (.A(spare_001_lo_0), .B(spare_001_lo_0), .Y());
  TIELOx1_ASAP7_75t_L spare_001_tielox1_0 (.L(spare_001_lo_0));
endmodule
