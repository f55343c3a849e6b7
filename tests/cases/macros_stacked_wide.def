# ---------------------------------------------------------------------------
# macros_stacked_wide.def  Prior stores 3.0 um below the post stores
# ---------------------------------------------------------------------------
# macros_turned.def with both prior stores moved down to leave 3.0 um under the
# post stores, wide enough for a row, so the keep-out fails.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros_turned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264222 166860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4813 BY 1 STEP 54 0 ;
ROW ROW_601 asap7sc7p5t 2160 164430 FS DO 4813 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_cavity_mean.g_macro.u_macro fakeregfile_64x64 + FIXED ( 189594 136656 ) FN ;
    - u_cavity_var.g_macro.u_macro fakeregfile_64x64 + FIXED ( 222966 136656 ) N ;
    - u_gram_bank0.g_macro.u_macro fakeram_256x64 + FIXED ( 114210 62352 ) N ;
    - u_gram_bank1.g_macro.u_macro fakeram_256x64 + FIXED ( 73494 62352 ) FN ;
    - u_llr_store.g_macro.u_macro fakeram_256x64 + FIXED ( 245342 122688 ) N ;
    - u_mf_store.g_macro.u_macro fakeram7_128x64 + FIXED ( 2160 143088 ) FN ;
    - u_post_mean.g_macro.u_macro fakeregfile_64x64 + FIXED ( 189594 108576 ) FN ;
    - u_post_var.g_macro.u_macro fakeregfile_64x64 + FIXED ( 222966 108576 ) N ;
    - u_prior_mean.g_macro.u_macro fakeregfile_128x64 + FIXED ( 189594 71976 ) N ;
    - u_prior_prec.g_macro.u_macro fakeregfile_128x64 + FIXED ( 222966 71976 ) N ;
END COMPONENTS
BLOCKAGES 13 ;
    - PLACEMENT + SOFT RECT ( 197954 136656 ) ( 200954 164656 ) ;
    - PLACEMENT + SOFT RECT ( 219966 136656 ) ( 222966 164656 ) ;
    - PLACEMENT + SOFT RECT ( 111210 62352 ) ( 114210 104352 ) ;
    - PLACEMENT + SOFT RECT ( 90214 62352 ) ( 93214 104352 ) ;
    - PLACEMENT + SOFT RECT ( 242342 122688 ) ( 245342 164688 ) ;
    - PLACEMENT + SOFT RECT ( 18880 143088 ) ( 21880 164688 ) ;
    - PLACEMENT + SOFT RECT ( 197954 108576 ) ( 200954 136576 ) ;
    - PLACEMENT + SOFT RECT ( 219966 108576 ) ( 222966 136576 ) ;
    - PLACEMENT + SOFT RECT ( 186594 74880 ) ( 189594 108480 ) ;
    - PLACEMENT + SOFT RECT ( 219966 74880 ) ( 222966 108480 ) ;
    - PLACEMENT + SOFT RECT ( 93214 58352 ) ( 111210 62352 ) ;
    - PLACEMENT + SOFT RECT ( 93214 104352 ) ( 111210 108352 ) ;
    - PLACEMENT + SOFT RECT ( 200954 70880 ) ( 219966 74880 ) ;
END BLOCKAGES
END DESIGN
