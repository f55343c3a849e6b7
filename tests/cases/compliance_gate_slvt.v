// ---------------------------------------------------------------------------
// compliance_gate_slvt.v  Netlist with one SLVT fine clock gate
// ---------------------------------------------------------------------------

module compliance_gate_slvt (clk, scan_en, write, d, q, r);
  input clk;
  input scan_en;
  input write;
  input d;
  output q;
  output r;
  wire noise_clk;
  wire status_clk;

  ICGx1_ASAP7_75t_SL \u_scheduler.u_gate_noise_0.u_cell  (.CLK(clk), .ENA(write), .SE(scan_en), .GCLK(noise_clk));
  ICGx1_ASAP7_75t_L \u_cavity.u_clock_gate.u_cell  (.CLK(clk), .ENA(write), .SE(scan_en), .GCLK(status_clk));
  DFFHQNx1_ASAP7_75t_L u_noise (.CLK(noise_clk), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_L u_status (.CLK(status_clk), .D(d), .QN(r));
endmodule
