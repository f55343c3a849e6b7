# ---------------------------------------------------------------------------
# spares_gated_leaf.def  A spare module whose only near leaf net is gated
# ---------------------------------------------------------------------------
# spares_good.def with the leaf net beside module 001 driven by a clock gate
# that sits by the clock buffer, so that the nearest ungated leaf net lies
# 36.7 um away, beyond the 12 um reach.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_gated_leaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66420 31320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 1150 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - u_store.u_macro fakeram7_128x64 + FIXED ( 44280 4320 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 5022 2160 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - u_llr.beat_gate NAND2x1_ASAP7_75t_L + PLACED ( 39420 7020 ) N ;
    - u_llr.beat_inv INVx2_ASAP7_75t_L + PLACED ( 41040 9180 ) N ;
    - u_llr.u_gate_beat.u_cell ICGx1_ASAP7_75t_L + PLACED ( 5562 2700 ) N ;
    - u_llr.beat_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 39420 9720 ) N ;
    - spare_000_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 7560 2700 ) N ;
    - spare_000_nand2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 7560 2970 ) FS ;
    - spare_000_nor2x1_0 NOR2x1_ASAP7_75t_L + FIXED ( 7884 2970 ) FS ;
    - spare_000_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 7560 3240 ) N ;
    - spare_000_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 7776 3240 ) N ;
    - spare_000_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 7560 3510 ) FS ;
    - spare_000_tielox1_1 TIELOx1_ASAP7_75t_L + FIXED ( 7722 3510 ) FS ;
    - spare_001_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 39960 7560 ) N ;
    - spare_001_nand2x1_0 NAND2x1_ASAP7_75t_SL + FIXED ( 39960 7830 ) FS ;
    - spare_001_nor2x1_0 NOR2x1_ASAP7_75t_SL + FIXED ( 40284 7830 ) FS ;
    - spare_001_invx2_0 INVx2_ASAP7_75t_SL + FIXED ( 39960 8100 ) N ;
    - spare_001_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 40176 8100 ) N ;
    - spare_001_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 39960 8370 ) FS ;
    - spare_001_tielox1_1 TIELOx1_ASAP7_75t_L + FIXED ( 40122 8370 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 3000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 6000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 7000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 8000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -100 -100 ) ( 100 100 ) + FIXED ( 30000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -100 -100 ) ( 100 100 ) + FIXED ( 32000 15000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 20000 2160 ) ( 26000 29160 ) ;
    - PLACEMENT RECT ( 2160 20000 ) ( 8000 26000 ) ;
END BLOCKAGES
NETS 13 ;
    - clk ( PIN clk ) ( clock_buffer A ) ( u_llr.u_gate_beat.u_cell CLK ) ;
    - llr_clock ( u_llr.u_gate_beat.u_cell GCLK ) ( u_llr.beat_flop CLK ) ;
    - clock_net ( clock_buffer Y ) ( chain_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_flop SE ) ( u_llr.u_gate_beat.u_cell SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) ( u_llr.beat_gate A ) ( u_llr.beat_gate B )
      ( u_llr.beat_inv A ) ;
    - beat_d ( u_llr.beat_gate Y ) ( chain_flop D ) ( u_llr.u_gate_beat.u_cell ENA ) ;
    - spare_000_hi_0 ( spare_000_tiehix1_0 H ) ( spare_000_nor2x1_0 A ) ( spare_000_nor2x1_0 B ) ;
    - spare_000_lo_0 ( spare_000_tielox1_0 L ) ( spare_000_sdfhx1_0 CLK ) ( spare_000_sdfhx1_0 D )
      ( spare_000_sdfhx1_0 SI ) ( spare_000_sdfhx1_0 SE ) ;
    - spare_000_lo_1 ( spare_000_tielox1_1 L ) ( spare_000_nand2x1_0 A ) ( spare_000_nand2x1_0 B )
      ( spare_000_invx2_0 A ) ;
    - spare_001_hi_0 ( spare_001_tiehix1_0 H ) ( spare_001_nor2x1_0 A ) ( spare_001_nor2x1_0 B ) ;
    - spare_001_lo_0 ( spare_001_tielox1_0 L ) ( spare_001_sdfhx1_0 CLK ) ( spare_001_sdfhx1_0 D )
      ( spare_001_sdfhx1_0 SI ) ( spare_001_sdfhx1_0 SE ) ;
    - spare_001_lo_1 ( spare_001_tielox1_1 L ) ( spare_001_nand2x1_0 A ) ( spare_001_nand2x1_0 B )
      ( spare_001_invx2_0 A ) ;
END NETS
END DESIGN
