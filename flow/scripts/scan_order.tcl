# ---------------------------------------------------------------------------
# scan_order.tcl  Chains restitched in clock leaf order
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_flops.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc leaf_net {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc leaf_crossings {flops} {
    set crossings 0
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
        if {[leaf_net $launch] ne [leaf_net $capture]} {
            incr crossings
        }
    }
    return $crossings
}

proc chain_wire {flops} {
    set length 0
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
        lassign [centre $launch] x0 y0
        lassign [centre $capture] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Members of one leaf in a row, going north or south
proc leaf_row {members north} {
    set sorted [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [centre $inst] 1] }]]
    if {!$north} {
        set sorted [lreverse $sorted]
    }
    lmap entry $sorted { lindex $entry 0 }
}

# ---------------------------------------------------------------------------
# New order
# ---------------------------------------------------------------------------

# The end flops keep their places, so the scan ports keep their nets and no
# chain gets a new last flop. Between them the leaves follow the stitch's
# serpentine, north through the west half and back south through the east.
proc leaf_order {flops} {
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set groups {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [leaf_net $inst] $inst
    }
    set first_leaf [leaf_net $first]
    set last_leaf  [leaf_net $last]

    set middle {}
    dict for {leaf members} $groups {
        if {$leaf eq $first_leaf || $leaf eq $last_leaf} continue
        set x 0
        set y 0
        foreach inst $members {
            lassign [centre $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        lappend middle [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set middle [lsort -integer -index 1 $middle]
    set half   [expr {[llength $middle] / 2}]
    set west   [lsort -integer -index 2 [lrange $middle 0 [expr {$half - 1}]]]
    set east   [lsort -integer -decreasing -index 2 [lrange $middle $half end]]

    set order [list $first]
    if {[dict exists $groups $first_leaf]} {
        lappend order {*}[leaf_row [dict get $groups $first_leaf] 1]
    }
    foreach entry $west {
        lappend order {*}[leaf_row [dict get $groups [lindex $entry 0]] 1]
    }
    foreach entry $east {
        lappend order {*}[leaf_row [dict get $groups [lindex $entry 0]] 0]
    }
    if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
        lappend order {*}[leaf_row [dict get $groups $last_leaf] 0]
    }
    lappend order $last

    if {[lsort $order] ne [lsort $flops]} {
        utl::error FLW 940 "leaf order of [$first getName] lost or doubled flops"
    }
    return $order
}

# ---------------------------------------------------------------------------
# Restitching
# ---------------------------------------------------------------------------

puts "Scan chains in clock leaf order"
puts [format "  %5s %6s  %-17s  %-17s  %s" chain flops "leaf crossings" "wire (um)" "buffers removed"]
set removed 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [chain_members $block $index] flops buffers
    set buffers [lsort -unique $buffers]
    set order [leaf_order $flops]

    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        set input [$capture findITerm SI]
        $input disconnect
        $input connect [[$launch findITerm QN] getNet]
    }

    # Buffers of the old shift paths that now drive nothing
    set chain_removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set remaining {}
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            set loads [expr {$output eq "NULL" ? 0 : [llength [$output getBTerms]]}]
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$loads} {
                lappend remaining $buffer
                continue
            }
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr chain_removed
            set changed 1
        }
        set buffers $remaining
    }
    incr removed $chain_removed

    puts [format "  %5d %6d  %7d -> %-7d  %7.0f -> %-7.0f  %d" $index [llength $flops] \
        [leaf_crossings $flops] [leaf_crossings $order] \
        [expr {double([chain_wire $flops]) / $micron}] [expr {double([chain_wire $order]) / $micron}] $chain_removed]
}
puts "  shift path buffers removed: $removed"
