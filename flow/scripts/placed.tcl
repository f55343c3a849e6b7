# ---------------------------------------------------------------------------
# placed.tcl  Placement reports and the DEF for the early checks
# ---------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# Supplies of the cells that repair added
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    utl::error FLW 930 "[llength $unconnected] supply pins unconnected, such as [lindex $unconnected 0]"
}

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_6_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_6_slack.rpt
report_tns -digits 1 >> $reports/3_6_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/3_6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_6_electrical.rpt
report_design_area > $reports/3_6_area.rpt

# Views
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
