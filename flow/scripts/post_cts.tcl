# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, port budgets and repair after the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_flops.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair.tcl]

set block    [ord::get_db_block]
set database [ord::get_db]
set micron   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Trunk taps
# ---------------------------------------------------------------------------

if {$::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_trunk_balance.tcl]
}

# ---------------------------------------------------------------------------
# Macro clock pins on the register tree
# ---------------------------------------------------------------------------

proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the ungated register tree: {instance x y source}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] {
        if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {!$registers} continue
    lassign [traced_source [$inst findITerm A] 0] kind source
    if {$kind eq "port"} {
        lappend leaves [list $inst {*}[pin_centre [$inst findITerm Y]] $source]
    }
}

proc nearest_leaf {leaves source x y} {
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y leaf_source
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_source eq $source && $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Tree nets from the input of a leaf buffer up to the root: {net driver}
proc tree_path {leaf} {
    set path {}
    set inst $leaf
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set inst [$driver getInst]
        lappend path [list $net "[$inst getName]/Y"]
    }
    return $path
}

proc connect_input {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

# Target for the macros: the registers' mean late arrival less the lead
set clock $::env(TREE_CLOCK)
set arrivals [lmap pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    late_arrival $pin
}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

# Pins of each macro and their clock source
set macros {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm net source
    dict lappend macros [$iterm getInst] $iterm
    dict set sources [$iterm getInst] $source
}

# Each macro gets a strong buffer of its own beside its clock pins, fed from the
# tree above the leaf buffer nearest to it, so that one buffer drives the
# macro's load over a short wire. The first guess is a fixed number of levels
# above the registers.
set buffer_master [$database findMaster $::env(MACRO_CLOCK_BUFFER)]
set gap [expr {round($::env(MACRO_CLOCK_BUFFER_GAP) * $micron)}]
set buffers {}
dict for {macro iterms} $macros {
    lassign [pin_centre [lindex $iterms 0]] pin_x pin_y
    set macro_box [$macro getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
    }
    set source [dict get $sources $macro]
    set leaf [nearest_leaf $leaves $source $pin_x $pin_y]
    set path [expr {$leaf eq "" ? {} : [tree_path $leaf]}]
    if {![llength $path]} {
        utl::error FLW 960 "no buffered net of the $source register tree near [$macro getName]"
    }
    set level [expr {min($::env(MACRO_CLOCK_LEVELS), [llength $path]) - 1}]

    set wrapper [lindex [split [$macro getName] .] 0]
    set buffer [odb::dbInst_create $block $buffer_master ${wrapper}_clock_buffer]
    set net [odb::dbNet_create $block ${wrapper}_clock]
    $net setSigType CLOCK
    connect_input $buffer [lindex $path $level 0]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set buffers $macro [list $buffer $path $level]
}
global_connect
estimate_parasitics -placement

proc macro_arrival {macro iterms} {
    tcl::mathfunc::max {*}[lmap iterm $iterms { late_arrival "[$macro getName]/[[$iterm getMTerm] getName]" }]
}

# The level whose driver, with the branch delay measured on the first guess,
# comes nearest the target
dict for {macro entry} $buffers {
    lassign $entry buffer path level
    set branch [expr {[macro_arrival $macro [dict get $macros $macro]] - [late_arrival [lindex $path $level 1]]}]
    set best_error inf
    for {set index 0} {$index < [llength $path]} {incr index} {
        set error [expr {abs([late_arrival [lindex $path $index 1]] + $branch - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $index
        }
    }
    if {$best != $level} {
        connect_input $buffer [lindex $path $best 0]
        dict set buffers $macro [list $buffer $path $best]
    }
}
estimate_parasitics -placement

puts "Macro clock buffers, late arrival at the slow corner"
puts [format "  registers' mean %.1f ps, lead %.1f ps, target %.1f ps" $register_mean $::env(MACRO_CLOCK_LEAD) $target]
puts [format "  %-14s %5s  %-32s %8s" macro level "tree net" "pins"]
dict for {macro entry} $buffers {
    lassign $entry buffer path level
    puts [format "  %-14s %5d  %-32s %8.1f" [lindex [split [$macro getName] .] 0] [expr {$level + 1}] \
        [[lindex $path $level 0] getName] [macro_arrival $macro [dict get $macros $macro]]]
}

# ---------------------------------------------------------------------------
# Clock taps for the spare modules
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_taps.tcl]
estimate_parasitics -placement
stage_report 4_1_tree $::env(TREE_CLOCK)

# ---------------------------------------------------------------------------
# Scan order
# ---------------------------------------------------------------------------

switch -- $::env(SCAN_ORDER) {
    leaf {
        source [file join [file dirname [info script]] scan_order.tcl]
        estimate_parasitics -placement
    }
    location {}
    default {
        utl::error FLW 941 "SCAN_ORDER is $::env(SCAN_ORDER), not leaf or location"
    }
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_setup_and_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 4_2_repaired $::env(TREE_CLOCK)
