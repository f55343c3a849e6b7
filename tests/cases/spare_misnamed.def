# ---------------------------------------------------------------------------
# spare_misnamed.def  Spare module with an instance off the naming rule
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_ctrl.u_nand NAND2x1_ASAP7_75t_L + PLACED ( 2430 2160 ) N ;
    - u_ctrl.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 2970 2430 ) FS ;
    - spare_000_nand2x1_0 NAND2x1_ASAP7_75t_L + SOURCE DIST + FIXED ( 8100 2160 ) N ;
    - spare_000_nor2x1_0 NOR2x1_ASAP7_75t_L + SOURCE DIST + FIXED ( 8424 2160 ) N ;
    - spare_000_sdfhx1_0 SDFHx1_ASAP7_75t_L + SOURCE DIST
      + FIXED ( 8100 2430 ) FS ;
    - spare_000_tiehix1_0 TIEHIx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 8100 2700 ) N ;
    - spare_000_tielox1_0 TIELOx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 8316 2700 ) N ;
    - spare_01_nand2x1_0 NAND2x1_ASAP7_75t_SL + SOURCE DIST + FIXED ( 14040 2970 ) FS ;
    - spare_001_tielox1_0 TIELOx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 14364 2970 ) FS ;
END COMPONENTS
END DESIGN
