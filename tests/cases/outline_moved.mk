# ---------------------------------------------------------------------------
# outline_moved.mk  Settings whose frozen core is narrower than the layout's
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_Y  = 1.0
export MACRO_ORIENTATIONS = u_mf_store MY u_gram_bank1 MY u_gram_bank0 R0 \
                            u_cavity_mean MY u_post_mean MY u_prior_mean R0 \
                            u_cavity_var R0 u_post_var R0 u_prior_prec R0 u_llr_store R0
export OUTLINE_CORE       = 250.000 162.540
