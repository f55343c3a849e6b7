# ---------------------------------------------------------------------------
# clock_trunk.tcl  Balanced clock trunk from the port to group taps
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set ::block  [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]
set block    $::block
set micron   $::micron
set core     [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::micron}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Loads of a net, without its drivers
proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# ---------------------------------------------------------------------------
# Free spots for trunk cells
# ---------------------------------------------------------------------------

# Macro boxes with a margin, in microns
set ::keep_out {}
set margin $::env(CLOCK_TRUNK_MACRO_MARGIN)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keep_out [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
}
set ::core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Nearest point inside the core and outside every macro keep-out
proc free_point {point} {
    lassign $point x y
    lassign $::core_box left bottom right top
    set x [expr {min(max($x, $left + 1.0), $right - 1.0)}]
    set y [expr {min(max($y, $bottom + 1.0), $top - 1.0)}]
    foreach box $::keep_out {
        lassign $box box_left box_bottom box_right box_top
        if {$x <= $box_left || $x >= $box_right || $y <= $box_bottom || $y >= $box_top} continue
        set moves [list [list [expr {$box_left - $x}] 0] [list [expr {$box_right - $x}] 0] \
            [list 0 [expr {$box_bottom - $y}]] [list 0 [expr {$box_top - $y}]]]
        set best ""
        foreach move $moves {
            lassign $move dx dy
            set moved [list [expr {$x + $dx}] [expr {$y + $dy}]]
            if {[lindex $moved 0] < $left || [lindex $moved 0] > $right} continue
            if {[lindex $moved 1] < $bottom || [lindex $moved 1] > $top} continue
            if {$best eq "" || abs($dx) + abs($dy) < $best_length} {
                set best $moved
                set best_length [expr {abs($dx) + abs($dy)}]
            }
        }
        lassign $best x y
    }
    list $x $y
}

# ---------------------------------------------------------------------------
# Clock loads by group
# ---------------------------------------------------------------------------

set clock_name $::env(TREE_CLOCK)
set clock_net  [[$block findBTerm $clock_name] getNet]
set port_box   [[$block findBTerm $clock_name] getBBox]
set port_point [list [microns [$port_box xMin]] [microns [$port_box yMin]]]

# Clock gates form gated groups, each with the registers behind it; every
# other load of the port net is a free load.
set gated {}
set free_loads {}
foreach iterm [net_loads $clock_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        set points [lmap load [net_loads $gated_net] { iterm_point $load }]
        dict set gated $inst [list $iterm $gated_net [centroid $points] [llength $points]]
    } else {
        lappend free_loads $iterm
    }
}

# Gates whose registers centre within the merge distance share one tap
set gate_taps {}
dict for {gate facts} $gated {
    lassign $facts iterm gated_net point count
    set joined 0
    for {set index 0} {$index < [llength $gate_taps]} {incr index} {
        lassign [lindex $gate_taps $index] tap_point tap_count tap_gates
        if {[distance $point $tap_point] <= $::env(CLOCK_TRUNK_MERGE)} {
            set total [expr {$tap_count + $count}]
            set merged [list [expr {([lindex $tap_point 0] * $tap_count + [lindex $point 0] * $count) / $total}] \
                [expr {([lindex $tap_point 1] * $tap_count + [lindex $point 1] * $count) / $total}]]
            lset gate_taps $index [list $merged $total [concat $tap_gates $gate]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend gate_taps [list $point $count [list $gate]]
    }
}

# Free loads in position clusters (k-means from spread-out seeds)
proc cluster_points {points count} {
    set centres [list [lindex $points 0]]
    while {[llength $centres] < $count} {
        set farthest ""
        set farthest_distance -1
        foreach point $points {
            set nearest [tcl::mathfunc::min {*}[lmap centre $centres { distance $point $centre }]]
            if {$nearest > $farthest_distance} {
                set farthest $point
                set farthest_distance $nearest
            }
        }
        lappend centres $farthest
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        set labels {}
        foreach point $points {
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                set length [distance $point [lindex $centres $index]]
                if {$length < $best_distance} {
                    set best $index
                    set best_distance $length
                }
            }
            lappend labels $best
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set moved [lmap group $members centre $centres { expr {[llength $group] ? [centroid $group] : $centre} }]
        if {$moved eq $centres} break
        set centres $moved
    }
    list $centres $labels
}

set free_points [lmap iterm $free_loads { iterm_point $iterm }]
lassign [cluster_points $free_points $::env(CLOCK_TRUNK_FREE_TAPS)] free_centres free_labels

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Each tap: name, point, loads that move onto its net
set taps {}
foreach tap $gate_taps {
    lassign $tap point count gates
    set names [lmap gate $gates { lindex [split [$gate getName] .] 0 }]
    set lane [regexp -inline {g_lane\\?\[(\d+)\\?\]} [[lindex $gates 0] getName]]
    set name [expr {[llength $lane] ? "lane[lindex $lane 1]" : [join [lmap name $names { string map {u_ ""} $name }] _]}]
    lappend taps [list $name [free_point $point] [lmap gate $gates { lindex [dict get $gated $gate] 0 }]]
}
for {set index 0} {$index < [llength $free_centres]} {incr index} {
    set loads {}
    foreach iterm $free_loads label $free_labels {
        if {$label == $index} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend taps [list free$index [free_point [lindex $free_centres $index]] $loads]
    }
}

# ---------------------------------------------------------------------------
# Trunk geometry
# ---------------------------------------------------------------------------

# The hub is the point with the shortest longest way to any tap.
set sums [lmap tap $taps { expr {[lindex $tap 1 0] + [lindex $tap 1 1]} }]
set differences [lmap tap $taps { expr {[lindex $tap 1 0] - [lindex $tap 1 1]} }]
set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
set hub [free_point [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]]
set branch [tcl::mathfunc::max {*}[lmap tap $taps { distance $hub [lindex $tap 1] }]]

proc between {a b fraction} {
    list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
        [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]
}

# Spine buffers from the root beside the port, one span apart; the last leg
# ends at the hub drivers.
set root_point [free_point [list [expr {[lindex $port_point 0] + 1.0}] [lindex $port_point 1]]]
set spine_steps [expr {max(1, int(ceil([distance $root_point $hub] / $::env(CLOCK_TRUNK_SPAN))))}]
set spine {}
for {set step 0} {$step < $spine_steps} {incr step} {
    lappend spine [free_point [between $root_point $hub [expr {double($step) / $spine_steps}]]]
}

# ---------------------------------------------------------------------------
# Trunk cells and nets
# ---------------------------------------------------------------------------

set ::buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::clock_trunk_cells {}
set ::clock_trunk_nets  [list $clock_net]

proc trunk_buffer {name point input} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    set x [expr {round([lindex $point 0] * $::micron - [$::buffer_master getWidth] / 2)}]
    set y [expr {round([lindex $point 1] * $::micron - [$::buffer_master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::clock_trunk_cells $inst
    lappend ::clock_trunk_nets $output
    return $output
}

# Loads leave the port net first, so that it drives the root buffer alone
foreach tap $taps {
    foreach iterm [lindex $tap 2] {
        $iterm disconnect
    }
}

set net $clock_net
set step 0
foreach point $spine {
    set net [trunk_buffer clock_trunk_spine$step $point $net]
    incr step
}
set spine_net $net

# Each tap has a driver of its own at the hub. A gated tap is the clock gate
# itself, moved to the centre of its registers and sized up to drive their
# tree; a free tap is a buffer whose net the tree builder takes over.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_GATE)]
set ::clock_trunk_taps {}
foreach tap $taps {
    lassign $tap name point loads
    set arm [trunk_buffer clock_trunk_hub_$name $hub $spine_net]
    set gated_nets {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $gate_master
            $inst setLocation [expr {round([lindex $point 0] * $micron)}] [expr {round([lindex $point 1] * $micron)}]
            lappend gated_nets [[$inst findITerm GCLK] getNet]
        }
    }
    if {[llength $gated_nets]} {
        foreach iterm $loads {
            $iterm connect $arm
        }
        set tap_cell [lindex $::clock_trunk_cells end]
        set tap_net $arm
    } else {
        set tap_net [trunk_buffer clock_trunk_tap_$name $point $arm]
        set tap_cell [lindex $::clock_trunk_cells end]
        set ::clock_trunk_nets [lrange $::clock_trunk_nets 0 end-1]
        foreach iterm $loads {
            $iterm connect $tap_net
        }
    }
    lappend ::clock_trunk_taps [list $name $point $tap_cell $tap_net $gated_nets [llength $loads]]
}

# Double width and spacing on the trunk, and no later step resizes its cells
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap inst $::clock_trunk_cells { $inst getName }]

# ---------------------------------------------------------------------------
# Tree below the taps
# ---------------------------------------------------------------------------

# The tree builder works on the listed nets alone, so the other clocks' port
# nets and every gated net are listed with the taps.
set tree_nets {}
foreach tap $::clock_trunk_taps {
    lassign $tap name point cell tap_net gated_nets
    if {[llength $gated_nets]} {
        lappend tree_nets {*}[lmap net $gated_nets { $net getName }]
    } else {
        lappend tree_nets [$tap_net getName]
    }
}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    if {$port ne $clock_name} {
        lappend tree_nets [[[$block findBTerm $port] getNet] getName]
    }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list $tree_nets]"

puts [format "Clock trunk: hub at %.1f %.1f um, spine %.1f um in %d steps, longest arm %.1f um" \
    {*}$hub [distance $root_point $hub] $spine_steps $branch]
puts [format "  %-18s %8s %8s %7s %s" tap x y loads "gated nets"]
foreach tap $::clock_trunk_taps {
    lassign $tap name point cell tap_net gated_nets count
    puts [format "  %-18s %8.1f %8.1f %7d %s" $name {*}$point $count [lmap net $gated_nets { $net getName }]]
}
