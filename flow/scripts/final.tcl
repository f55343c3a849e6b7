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

# LLR beat registers, whose rounding release 1.2 changed: their worst setup
# slack stands beside sign-off's figure for the same endpoints.
set beat_pins [get_pins u_llr.g_pair*/D]
if {![llength $beat_pins]} {
    utl::error FLW 951 "no LLR beat register found"
}
set channel [open $::env(REPORTS_DIR)/6_final_llr_beat.rpt w]
puts $channel [format "LLR beat registers, %d D pins" [llength $beat_pins]]
foreach corner [corner_names] {
    set path [find_timing_paths -to $beat_pins -path_delay max -corner $corner]
    puts $channel [format "  %-8s setup %7.1f ps  %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $channel
