# ---------------------------------------------------------------------------
# floorplan_def.tcl  Grid connectivity and the floorplan DEF
# ---------------------------------------------------------------------------

# Grid check
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        utl::error FLW 940 "the $net grid is not in one piece"
    }
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
