# ---------------------------------------------------------------------------
# stage_netlist.tcl  Verilog netlist of one stage database
# ---------------------------------------------------------------------------

read_db $::env(STAGE_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    utl::error FLW 970 "no block in $::env(STAGE_DATABASE)"
}

write_verilog $::env(STAGE_NETLIST)
puts [format "netlist  %s  %d instances" $::env(STAGE_NETLIST) [llength [$block getInsts]]]
