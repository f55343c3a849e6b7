// ---------------------------------------------------------------------------
// scan_spares.v  One scan chain beside two spare modules
// ---------------------------------------------------------------------------

module scan_spares (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [0:0] scan_in;
  output [0:0] scan_out;
  input        data_in;
  output       data_out;

  wire chain_0;
  wire chain_1;
  wire spare_000_hi_0;
  wire spare_000_lo_0;
  wire spare_000_lo_1;
  wire spare_001_hi_0;
  wire spare_001_lo_0;
  wire spare_001_lo_1;

  SDFHx1_ASAP7_75t_L chain_flop_0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0));
  SDFHx1_ASAP7_75t_L chain_flop_1 (.CLK(clk), .D(chain_0), .SE(scan_en), .SI(chain_0), .QN(chain_1));
  INVx2_ASAP7_75t_L chain_end (.A(chain_1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L data_buffer (.A(chain_1), .Y(data_out));

  TIEHIx1_ASAP7_75t_L spare_000_tiehix1_0 (.H(spare_000_hi_0));
  TIELOx1_ASAP7_75t_L spare_000_tielox1_0 (.L(spare_000_lo_0));
  TIELOx1_ASAP7_75t_L spare_000_tielox1_1 (.L(spare_000_lo_1));
  NAND2x1_ASAP7_75t_L spare_000_nand2x1_0 (.A(spare_000_lo_1), .B(spare_000_lo_1), .Y());
  NOR2x1_ASAP7_75t_L spare_000_nor2x1_0 (.A(spare_000_hi_0), .B(spare_000_hi_0), .Y());
  INVx2_ASAP7_75t_L spare_000_invx2_0 (.A(spare_000_lo_1), .Y());
  SDFHx1_ASAP7_75t_L spare_000_sdfhx1_0 (.CLK(spare_000_lo_0), .D(spare_000_lo_0), .SE(spare_000_lo_0),
    .SI(spare_000_lo_0), .QN());

  TIEHIx1_ASAP7_75t_L spare_001_tiehix1_0 (.H(spare_001_hi_0));
  TIELOx1_ASAP7_75t_L spare_001_tielox1_0 (.L(spare_001_lo_0));
  TIELOx1_ASAP7_75t_L spare_001_tielox1_1 (.L(spare_001_lo_1));
  NAND2x1_ASAP7_75t_SL spare_001_nand2x1_0 (.A(spare_001_lo_1), .B(spare_001_lo_1), .Y());
  NOR2x1_ASAP7_75t_SL spare_001_nor2x1_0 (.A(spare_001_hi_0), .B(spare_001_hi_0), .Y());
  INVx2_ASAP7_75t_SL spare_001_invx2_0 (.A(spare_001_lo_1), .Y());
  SDFHx1_ASAP7_75t_L spare_001_sdfhx1_0 (.CLK(spare_001_lo_0), .D(spare_001_lo_0), .SE(spare_001_lo_0),
    .SI(spare_001_lo_0), .QN());
endmodule
