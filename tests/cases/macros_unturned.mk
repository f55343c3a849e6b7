# ---------------------------------------------------------------------------
# macros_unturned.mk  Settings that keep the prior mean store facing east
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ORIENTATIONS = u_mf_store MY u_gram_bank1 MY u_gram_bank0 R0 \
                            u_cavity_mean MY u_post_mean MY u_prior_mean MY \
                            u_cavity_var R0 u_post_var R0 u_prior_prec R0 u_llr_store R0
