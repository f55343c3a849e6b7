# ---------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode on the final netlist
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

source $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
