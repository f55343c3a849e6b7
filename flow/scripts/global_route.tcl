# ---------------------------------------------------------------------------
# global_route.tcl  Repair and reports on the global routes
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair.tcl]

proc reroute_moved_cells {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
stage_report 5_1_routed $::env(TREE_CLOCK)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design_helper
reroute_moved_cells

repair_setup_and_hold
reroute_moved_cells

# ---------------------------------------------------------------------------
# Reports and guides
# ---------------------------------------------------------------------------

global_connect
stage_report 5_1_grt $::env(TREE_CLOCK)
write_guides $::env(RESULTS_DIR)/route.guide
