# ---------------------------------------------------------------------------
# clock_sinks.tcl  Clock arrival at every sink of a saved stage
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan_flops.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set stage $::env(CLOCK_SINKS_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock wires as the tree step priced them, or the global routes
if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set clock $::env(TREE_CLOCK)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Register and macro clock pins of the clock, with early and late arrival at
# each corner
set sinks [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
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

set file [file join $::env(REPORTS_DIR) ${stage}_clock_sinks.txt]
set channel [open $file w]
puts $channel [format "%-60s %-6s %-5s %9s %9s %9s %9s" pin kind port "slow min" "slow max" "fast min" "fast max"]
set rows {}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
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
    set on_port [dict exists $port_registers [get_full_name $cell]]
    lappend rows [list [get_full_name $pin] $kind $on_port {*}$times]
    puts $channel [format "%-60s %-6s %-5d %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $kind $on_port {*}$times]
}
close $channel

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set late   [lmap row $rows { lindex $row 4 }]
set middle [lmap row $rows { expr {([lindex $row 3] + [lindex $row 4]) / 2.0} }]
set middle_mean [lindex [statistics $middle] 1]
set port_offsets {}
foreach row $rows value $middle {
    if {[lindex $row 2] && [lindex $row 1] eq "flop"} {
        lappend port_offsets [expr {$value - $middle_mean}]
    }
}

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
lappend lines [format "  late arrival, min mean max          %7.1f %7.1f %7.1f" {*}[statistics $late]]
lappend lines [format "  midway arrival, min mean max        %7.1f %7.1f %7.1f" {*}[statistics $middle]]
lappend lines [format "  skew over every sink (midway)       %7.1f" \
    [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
lappend lines [format "  port registers from the mean        %7.1f %7.1f  (%d registers)" \
    [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets] [llength $port_offsets]]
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
