# ---------------------------------------------------------------------------
# final.tcl  Extracted timing of the routed block at each corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

# The stock report reads the parasitics once for all corners, which left the
# fast corner's hold a few picoseconds off sign-off's.
foreach corner [corner_names] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final $::env(TREE_CLOCK)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
