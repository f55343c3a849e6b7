# ---------------------------------------------------------------------------
# clock_trunk_balance.tcl  Delay buffers at the early trunk taps
# ---------------------------------------------------------------------------

# Register clock pins below a net, through buffers, inverters and clock gates
proc tap_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_flop $inst]} {
                lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUFx|INVx)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc tap_mean {clock pins} {
    set arrivals [register_arrivals $clock]
    set times [lmap pin $pins { dict get $arrivals $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set clock $::env(TREE_CLOCK)

# Balance units: each free tap, and each clock gate of a gated tap, since
# the tree builder does not balance gated trees against each other. Each
# unit: name, point, tap cell, pins that a delay buffer would drive.
set units {}
foreach tap $::clock_trunk_taps {
    lassign $tap name point cell tap_net gated_nets
    if {[llength $gated_nets]} {
        foreach net $gated_nets {
            set gate [[net_driver $net] getInst]
            set gate_name [string map {u_ "" .u_clock_gate.u_cell ""} [lindex [split [$gate getName] .] 0]]
            set lane [regexp -inline {g_lane\\?\[(\d+)\\?\]} [$gate getName]]
            if {[llength $lane]} {
                set gate_name lane[lindex $lane 1]
            }
            lappend units [list $gate_name $point $cell [list "[$gate getName]/CLK"] $net]
        }
    } else {
        lappend units [list $name $point $cell [list "[$cell getName]/A"] [[$cell findITerm Y] getNet]]
    }
}

set arrivals [register_arrivals $clock]
set means {}
foreach unit $units {
    lassign $unit name point cell pins net
    set registers [tap_registers $net]
    dict set unit_registers $name $registers
    dict set means $name [expr {[tcl::mathop::+ {*}[lmap pin $registers { dict get $arrivals $pin }]] / [llength $registers]}]
}
set target [tcl::mathfunc::max {*}[dict values $means]]

# Each early unit gets delay buffers in front of its tap cell or gate, one at
# a time, while the next one brings it nearer the latest unit's mean. There a
# delay buffer drives one short wire, so it adds little slew.
set pads {}
foreach unit $units {
    lassign $unit name point cell pins
    set mean [dict get $means $name]
    dict set before $name $mean
    set step $::env(CLOCK_TRUNK_PAD_STEP)
    set count 0
    while {$target - $mean > $step / 2.0 && $count < 8} {
        unset_dont_touch [$cell getName]
        set pad [insert_buffer -load_pins $pins -buffer_cell $::env(CLOCK_TRUNK_PAD_BUFFER) -location $point \
            -buffer_name clock_pad_${name}_$count -net_name clock_pad_${name}_$count]
        set_dont_touch [$cell getName]
        lappend pads [get_full_name $pad]
        estimate_parasitics -placement
        set previous $mean
        set mean [tap_mean $clock [dict get $unit_registers $name]]
        set step [expr {max($mean - $previous, 1.0)}]
        incr count
    }
    dict set means $name $mean
    dict set pad_counts $name $count
}
if {[llength $pads]} {
    set_dont_touch $pads
}

puts "Clock trunk taps and gates, mean late arrival at the slow corner (ps)"
puts [format "  %-24s %7s %8s %5s %8s" unit registers before pads after]
foreach unit $units {
    set name [lindex $unit 0]
    puts [format "  %-24s %7d %8.1f %5d %8.1f" $name [llength [dict get $unit_registers $name]] [dict get $before $name] \
        [dict get $pad_counts $name] [dict get $means $name]]
}
