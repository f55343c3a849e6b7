# ---------------------------------------------------------------------------
# equiv.tcl  Placed netlist for eqcheck, without scan outputs
# ---------------------------------------------------------------------------

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# Cells without logic pins
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical [$master getName]
    }
}

# The reference has no scan outputs either; their nets stay as wires.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    utl::error EQV 1 "no scan outputs in [$block getName]"
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts [format "netlist  %s  without %d scan outputs and cells %s" $::env(EQUIV_NETLIST) $removed $physical]
