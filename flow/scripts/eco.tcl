# ---------------------------------------------------------------------------
# eco.tcl  Timing and limit repair on the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair.tcl]

set start_time [clock seconds]
set source_dir [file join .. $::env(ECO_SOURCE_VARIANT)]
load_design [file join $source_dir 5_route.odb] [file join $source_dir 5_route.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Extracted parasitics of the routed wires, read for each corner
proc read_extracted {} {
    set spef [file join $::env(OBJECTS_DIR) eco.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [corner_names] {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

proc endpoints_under {side slack} {
    with_output_to_variable text {
        report_checks -path_delay $side -slack_max $slack -group_path_count 100000 -endpoint_path_count 1 \
            -format end
    }
    regexp -all -line {\((MET|VIOLATED)\)$} $text
}

# One row of the figures table: worst slacks, then endpoint and limit counts
proc figures {} {
    set row {}
    foreach corner [corner_names] {
        lappend row [corner_slack $corner max] [corner_slack $corner min]
    }
    lappend row [sta::endpoint_violation_count max] [endpoints_under max $::env(ECO_SETUP_MARGIN)]
    lappend row [sta::endpoint_violation_count min] [endpoints_under min $::env(ECO_HOLD_MARGIN)]
    lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
}

proc figures_header {} {
    set columns {}
    foreach corner [corner_names] {
        lappend columns "$corner setup" "$corner hold"
    }
    lappend columns "setup <0" "setup <$::env(ECO_SETUP_MARGIN)" "hold <0" "hold <$::env(ECO_HOLD_MARGIN)" \
        slew cap fanout
}

proc table_line {label values} {
    format "  %-8s%s" $label [join [lmap value $values { format " %12s" $value }] ""]
}

proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Cells that are new, resized, moved or gone since the state was taken
proc cell_changes {cells_before} {
    set changes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells_before $name]} {
            dict set changes $name added
        } elseif {$master ne [lindex [dict get $cells_before $name] 0]} {
            dict set changes $name resized
        } elseif {[list $master {*}[$inst getLocation] [$inst getOrient]] ne [dict get $cells_before $name]} {
            dict set changes $name moved
        }
    }
    foreach name [dict keys $cells_before] {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            dict set changes $name removed
        }
    }
    return $changes
}

# Pins of each signal net, to find nets whose connections changed
proc net_state {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------------------
# Figures before
# ---------------------------------------------------------------------------

set unwired_before [unwired_nets]
read_extracted
set header [figures_header]
set before [figures]
puts [table_line "" $header]
puts [table_line before $before]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental

set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_design_helper
repair_setup_and_hold
set repaired [figures]
puts [table_line "" $header]
puts [table_line repaired $repaired]

# ---------------------------------------------------------------------------
# Legalisation of the changed cells alone
# ---------------------------------------------------------------------------

set changes [cell_changes $cells_before]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changes [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

# A net is rerouted when its pins changed, or when one of its cells is new,
# resized or moved.
set changes [cell_changes $cells_before]
set touched {}
dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name kind} $changes {
    if {$kind eq "removed"} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Repair also takes the wires off nets that it changed and then restored,
# so the count of nets to route comes from the wires that are missing.
set rerouted [expr {[unwired_nets] - $unwired_before}]

# The router can stop on a pin of an untouched net that it cannot reach
# (DRT-1231). Every signal wire is then destroyed and the whole block routed
# again on its guides, which costs one full detailed route.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    utl::warn FLW 971 "detailed route stopped, routing every signal net again: $message"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set rerouted [expr {[unwired_nets] - $unwired_before}]
    detailed_route -output_drc $drc_report -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 970 "the ECO left unrouted nets"
}
set channel [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# ---------------------------------------------------------------------------
# Fill, figures after and result
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_extracted
set after [figures]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) $source_dir 5_route.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set masters {}
set counts {added 0 resized 0 moved 0 removed 0}
dict for {name kind} $changes {
    dict incr counts $kind
    if {$kind eq "added"} {
        dict incr masters [[[$block findInst $name] getMaster] getName]
    }
}
set channel [open /proc/self/status]
regexp -line {^VmHWM:\s+([0-9]+) kB} [read $channel] -> peak_kb
close $channel

set lines [list "ECO on [file join $::env(ECO_SOURCE_VARIANT) 5_route.odb], extracted parasitics at each corner (ps)"]
lappend lines [table_line "" $header]
foreach {label values} [list before $before repaired $repaired after $after] {
    lappend lines [table_line $label $values]
}
lappend lines "" [format "%-34s %6d" "Cells added" [dict get $counts added]]
dict for {master count} $masters {
    lappend lines [format "  %-32s %6d" $master $count]
}
foreach kind {resized moved removed} {
    lappend lines [format "%-34s %6d" "Cells $kind" [dict get $counts $kind]]
}
lappend lines [format "%-34s %6d" "Nets touched" [dict size $touched]]
lappend lines [format "%-34s %6d" "Nets rerouted" $rerouted]
lappend lines [format "%-34s %6d" "Router violations after the route" $router_violations]
lappend lines [format "%-34s %6d" "Run time (s)" [expr {[clock seconds] - $start_time}]]
lappend lines [format "%-34s %6d" "Peak memory (MB)" [expr {$peak_kb / 1024}]]
set channel [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
