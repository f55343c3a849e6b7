# ---------------------------------------------------------------------------
# floorplan_bad.def  Floorplan that breaks every floorplan target
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 64320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 62000 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_gram_bank0.u_macro fakeram_256x64 + FIXED ( 40000 10000 ) E ;
    - u_post_mean.u_macro fakeregfile_64x64 + FIXED ( 7160 20000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 31350 2160 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 33000 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 30000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 3000 ) N ;
    - llr_tdata[0] + NET llr_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 90000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + FIXED ( 12000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 50000 32000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 52000 32000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 7160 20000 ) ( 10000 48000 ) ;
END BLOCKAGES
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_net ( clock_buffer Y ) ( chain_flop CLK ) ( plain_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) ;
    - llr_tdata[0] ( PIN llr_tdata[0] ) ( plain_flop QN ) ;
END NETS
END DESIGN
