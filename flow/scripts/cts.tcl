# ---------------------------------------------------------------------------
# cts.tcl  Clock wire values and macro clock pins before the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_flops.tcl]

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um, so the tree would be built for far too much delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The macros are clocked a designed lead ahead of the registers, so their clock
# pins leave the clock net before the tree is built, and the post-tree script
# hangs them on the register tree at the level that gives the lead.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [traced_source $iterm 0] kind source
        if {$kind eq "port" && $source in $clock_ports} {
            lappend ::macro_clock_pins [list $iterm [$iterm getNet] $source]
            $iterm disconnect
        }
    }
}

puts "Macro clock pins taken off the clock net: [llength $::macro_clock_pins]"
foreach entry $::macro_clock_pins {
    lassign $entry iterm net source
    puts [format "  %-40s %-6s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $source]
}

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------

if {$::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
}
