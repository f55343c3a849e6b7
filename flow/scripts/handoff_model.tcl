# ---------------------------------------------------------------------------
# handoff_model.tcl  Liberty timing model of the block at one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

read_sdc $::env(HANDOFF_SDC_SOURCE)

# scan_en stays free, as in the layout, so that the scan ports get arcs too
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_MODEL)]] $::env(HANDOFF_MODEL)
