# ---------------------------------------------------------------------------
# clock_sinks.tcl  Clock arrival at every sink and clock gate
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan_flops.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set stage $::env(CLOCK_SINKS_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock wires as the tree step priced them, the extracted parasitics of a
# routed stage, or the global routes
set spef [file join $::env(RESULTS_DIR) $stage.spef]
if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
} elseif {[file exists $spef]} {
    foreach corner [corner_names] {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -global_routing
}

set clock $::env(TREE_CLOCK)
set block [ord::get_db_block]
set database [ord::get_db]

# ---------------------------------------------------------------------------
# Clock gates and sinks
# ---------------------------------------------------------------------------

# Fine gates are named u_gate_<group>, the unit gates u_clock_gate
proc gate_kind {name} {
    if {[string match *u_gate_* $name]} {
        return fine
    }
    if {[string match *u_clock_gate* $name]} {
        return unit
    }
    return other
}

set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    dict set gates [get_full_name $cell] [gate_kind [get_full_name $cell]]
}

# Sinks are flop and macro clock pins, traced through every clock gate. The
# timer's register list leaves the gates' latches out today; a gate pin that
# it returns all the same is dropped here, so that it never counts as a sink.
set sinks {}
set dropped 0
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $gates [get_full_name [get_cells -of_objects $pin]]]} {
        incr dropped
        continue
    }
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && ![dict exists $sinks [get_full_name $pin]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
puts "clock sinks: [dict size $sinks], clock gates: [dict size $gates], gate pins left out of the register list: $dropped"

# Clock gate above a pin, through buffers and inverters; nets already seen
# keep their answer, since a leaf net feeds many sinks.
proc gate_above {pin} {
    set seen {}
    set answer ""
    for {set level 0} {$level < 64} {incr level} {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} break
        set name [get_full_name $net]
        if {[info exists ::gate_of_net($name)]} {
            set answer $::gate_of_net($name)
            break
        }
        lappend seen $name
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[dict exists $::gates [get_full_name $cell]]} {
            set answer [get_full_name $cell]
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set pin [lindex $inputs 0]
    }
    foreach name $seen {
        set ::gate_of_net($name) $answer
    }
    return $answer
}

# Early and late arrival of the clock's rising edge at each corner
proc arrivals {pin clock} {
    set times {}
    foreach corner [corner_names] {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 3 $pin
        }
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            utl::error FLW 970 "no arrival of $clock at [get_full_name $pin]"
        }
        lappend times $early $late
    }
    return $times
}

# Registers on port paths: those that a data input reaches and those that
# reach an output; clocks, resets and scan ports are left out.
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[get_property $port is_clock] || $name in $::env(SCAN_ASYNC_PORTS) || [string match scan_* $name]} continue
    lappend inputs $port
}
set outputs [lmap port [all_outputs] { expr {[string match scan_* [get_full_name $port]] ? [continue] : $port} }]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[regexp {^(.*)/D$} [get_full_name $pin] -> cell]} {
        dict set port_registers $cell 1
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> cell]} {
        dict set port_registers $cell 1
    }
}

# ---------------------------------------------------------------------------
# Arrival table
# ---------------------------------------------------------------------------

# One sink row a flop or macro clock pin with its gate, one gate row a gate's
# clock pin with its kind and the sinks behind it
set file [file join $::env(REPORTS_DIR) ${stage}_clock_sinks.txt]
set channel [open $file w]
puts $channel "clock $clock stage $stage corners [corner_names]"
puts $channel [format "%-5s %-60s %-6s %-4s %-24s %-44s %9s %9s %9s %9s" \
    record pin kind port master gate "slow min" "slow max" "fast min" "fast max"]
set rows {}
set behind {}
foreach {name pin} $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind [expr {[[$database findMaster $master] isBlock] ? "macro" : "flop"}]
    set gate [gate_above $pin]
    if {$gate ne ""} {
        dict lappend behind $gate $name
    }
    set times [arrivals $pin $clock]
    set on_port [dict exists $port_registers [get_full_name $cell]]
    lappend rows [list $name $kind $on_port $gate {*}$times]
    puts $channel [format "%-5s %-60s %-6s %-4d %-24s %-44s %9.1f %9.1f %9.1f %9.1f" \
        sink $name $kind $on_port $master [expr {$gate eq "" ? "-" : $gate}] {*}$times]
}

set gate_rows {}
foreach {gate kind} $gates {
    set pin [get_pins $gate/CLK]
    set master [get_property [get_cells $gate] ref_name]
    set count [expr {[dict exists $behind $gate] ? [llength [dict get $behind $gate]] : 0}]
    set times [arrivals $pin $clock]
    lappend gate_rows [list $gate $kind $count {*}$times]
    puts $channel [format "%-5s %-60s %-6s %-4d %-24s %-44s %9.1f %9.1f %9.1f %9.1f" \
        gate $gate/CLK $kind $count $master - {*}$times]
}
close $channel

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set late   [lmap row $rows { lindex $row 5 }]
set middle [lmap row $rows { expr {([lindex $row 4] + [lindex $row 5]) / 2.0} }]
set middle_mean [lindex [statistics $middle] 1]
set port_offsets {}
set sink_middle {}
foreach row $rows value $middle {
    dict set sink_middle [lindex $row 0] $value
    if {[lindex $row 2] && [lindex $row 1] eq "flop"} {
        lappend port_offsets [expr {$value - $middle_mean}]
    }
}

# A gate's lead is the mean arrival of its own sinks less its clock pin's
# arrival, slow corner, midway: the cycle time that its enable path loses.
set gate_middle {}
set worst_lead {0.0 -}
foreach row $gate_rows {
    lassign $row gate kind count gate_early gate_late
    set value [expr {($gate_early + $gate_late) / 2.0}]
    lappend gate_middle $value
    if {$count} {
        set own [lmap name [dict get $behind $gate] { dict get $sink_middle $name }]
        set lead [expr {[lindex [statistics $own] 1] - $value}]
        if {[lindex $worst_lead 1] eq "-" || $lead > [lindex $worst_lead 0]} {
            set worst_lead [list $lead $gate]
        }
    }
}
set kinds [lmap row $gate_rows { lindex $row 1 }]

# Hold buffers carry the repair's name and the hold cell
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(HOLD_BUF_CELL) && [string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_buffers
    }
}

set lines [list "Clock $clock at stage $stage, slow corner (ps)"]
lappend lines [format "  sinks %d (flop and macro clock pins through the gates), %d behind a gate" \
    [llength $rows] [llength [concat {*}[dict values $behind]]]]
lappend lines [format "  late arrival, min mean max          %7.1f %7.1f %7.1f" {*}[statistics $late]]
lappend lines [format "  midway arrival, min mean max        %7.1f %7.1f %7.1f" {*}[statistics $middle]]
lappend lines [format "  skew over every sink (midway)       %7.1f" \
    [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
lappend lines [format "  port registers from the mean        %7.1f %7.1f  (%d registers)" \
    [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets] [llength $port_offsets]]
lappend lines "Clock gates, capture points of the enable paths and not sinks"
lappend lines [format "  gates %d (fine %d, unit %d, other %d)" [llength $gate_rows] \
    [llength [lsearch -all $kinds fine]] [llength [lsearch -all $kinds unit]] [llength [lsearch -all $kinds other]]]
if {[llength $gate_middle]} {
    lappend lines [format "  gate pin midway, min mean max       %7.1f %7.1f %7.1f" {*}[statistics $gate_middle]]
    lappend lines [format "  worst lead ahead of own sinks       %7.1f  (%s)" {*}$worst_lead]
}
lappend lines [format "  setup WNS slow, hold WNS slow fast  %7.1f %7.1f %7.1f" \
    [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]
lappend lines [format "  hold buffers %d, clock nets %d" $hold_buffers $clock_buffers]
with_output_to_variable text {
    report_clock_min_period -clocks $clock
}
lappend lines [string trim $text]
set summary [file join $::env(REPORTS_DIR) ${stage}_clock_summary.txt]
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
