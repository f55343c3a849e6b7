# ---------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of a database and their loads
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts scan_flops.tcl]

read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set listing [open $::env(HOLD_LIST) w]

# Chain members with position and clock net
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [chain_members $block $index] flops buffers
    set position 0
    foreach flop $flops {
        puts $listing [join [list flop [$flop getName] $index $position [[[$flop findITerm CLK] getNet] getName]] \t]
        incr position
    }
}

# Hold buffers, one line a load
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr count
    set box [$inst getBBox]
    set x [format %.2f [expr {double([$box xMin]) / $micron}]]
    set y [format %.2f [expr {double([$box yMin]) / $micron}]]
    set net [[$inst findITerm Y] getNet]
    set fields [list hold [$inst getName] [[$inst getMaster] getName] $x $y]
    if {$net eq "NULL"} {
        puts $listing [join [concat $fields none - -] \t]
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            puts $listing [join [concat $fields [$load getName] [[$iterm getMTerm] getName] [[$load getMaster] getName]] \t]
        }
    }
    foreach bterm [$net getBTerms] {
        puts $listing [join [concat $fields [$bterm getName] port -] \t]
    }
}
close $listing
puts "hold buffers  $count  $::env(HOLD_LIST)"
