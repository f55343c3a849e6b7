# ---------------------------------------------------------------------------
# functional_eco.tcl  Changed register cones copied into the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/repair.tcl

set start_time [clock seconds]
set start_dir [file join .. $::env(ECO_START_VARIANT)]
load_design [file join $start_dir 6_final.odb] [file join $start_dir 6_final.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set database [ord::get_db]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# The release's ECO stage has the same figures; its script is frozen with the
# release, so they are repeated here.
proc read_extracted {} {
    set spef [file join $::env(OBJECTS_DIR) functional_eco.spef]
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

proc figures {} {
    set row {}
    foreach corner [corner_names] {
        lappend row [corner_slack $corner max] [corner_slack $corner min]
    }
    lappend row [endpoints_under max $::env(ECO_SETUP_MARGIN)] [endpoints_under min $::env(ECO_HOLD_MARGIN)]
    lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
}

proc figures_header {} {
    set columns {}
    foreach corner [corner_names] {
        lappend columns "$corner setup" "$corner hold"
    }
    lappend columns "setup <$::env(ECO_SETUP_MARGIN)" "hold <$::env(ECO_HOLD_MARGIN)" slew cap fanout
}

# Repair is needed where an endpoint is under a margin or a limit is broken
proc needs_repair {values} {
    expr {[tcl::mathop::+ {*}[lrange $values end-4 end]] > 0}
}

proc table_line {label values} {
    format "  %-10s%s" $label [join [lmap value $values { format " %12s" $value }] ""]
}

proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc cell_changes {cells_before} {
    set changes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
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

# Net of a cone file reference: new:NET, leaf:INSTANCE/PIN or port:NAME
proc cone_net {reference} {
    set block [ord::get_db_block]
    regexp {^(new|leaf|port):(.*)$} $reference -> kind name
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        leaf {
            regexp {^(.*)/([^/]+)$} $name -> instance pin
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} {
                utl::error FLW 980 "the cone's leaf $instance is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 981 "the cone's leaf $name drives no net"
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            utl::error FLW 982 "unreadable cone reference $reference"
        }
    }
    return $net
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] eq "CORE"
          && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [$master getName]]}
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

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental

# ---------------------------------------------------------------------------
# New cones
# ---------------------------------------------------------------------------

set cone_cells {}
set roots {}
set channel [open $::env(ECO_CONE)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line kind name field reference
    switch $kind {
        cell {
            set master [$database findMaster $field]
            if {$master eq "NULL"} {
                utl::error FLW 983 "cell $field of the cone is in no library"
            }
            lappend cone_cells [odb::dbInst_create $block $master $name]
        }
        pin {
            [[$block findInst $name] findITerm $field] connect [cone_net $reference]
        }
        root {
            lappend roots $name $field $reference
        }
    }
}
close $channel

# Each register input leaves its old net for the new cone's output
set old_nets {}
foreach {instance pin reference} $roots {
    set iterm [[$block findInst $instance] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [cone_net $reference]
}

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

# A logic cell whose outputs drive nothing goes, with its output nets, and
# the cells that drive its inputs are looked at in turn.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[$net getBTermCount] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set pending $old_nets
while {[llength $pending]} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![is_logic $inst] || ![drives_nothing $inst]} continue
        set outputs {}
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$pin isInputSignal]} {
                lappend pending [$other getName]
            } else {
                lappend outputs $other
            }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {[$output getITermCount] == 0} {
                odb::dbNet_destroy $output
            }
        }
        break
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, found by
# repeated averaging from the centre of the placed cells around the cone.
set placed_points {}
foreach inst $cone_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[$neighbour getPlacementStatus] ne "NONE"} {
                lappend placed_points [$neighbour getLocation]
            }
        }
    }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $placed_points { lindex $point 0 }]] / [llength $placed_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $placed_points { lindex $point 1 }]] / [llength $placed_points]}]
set position {}
foreach inst $cone_cells {
    dict set position [$inst getName] [list $centre_x $centre_y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $cone_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $cone_cells {
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Every other cell is locked, so that only the new cells are legalised
proc legalise_changed {cells_before} {
    set changes [cell_changes $cells_before]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}
legalise_changed $cells_before

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

proc touched_nets {cells_before nets_before} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name pins} [net_state] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict for {name kind} [cell_changes $cells_before] {
        if {$kind eq "removed"} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    return [dict keys $touched]
}

# The router can stop on a pin that it cannot reach (DRT-1231) on a net that
# was not touched. Every signal wire is then destroyed and the whole block
# routed again on its guides.
proc route_touched {touched report} {
    set block [ord::get_db_block]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_functional_eco.rpt
    set unwired [unwired_nets]
    if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
        utl::warn FLW 984 "detailed route stopped, routing every signal net again: $message"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -verbose 1
    }
    if {![design_is_routed]} {
        utl::error FLW 985 "the ECO left unrouted nets"
    }
    return $unwired
}

set touched [touched_nets $cells_before $nets_before]
set drc_report $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt
set rerouted [expr {[route_touched $touched $drc_report] - $unwired_before}]
read_extracted
set routed [figures]
puts [table_line "" $header]
puts [table_line routed $routed]

# ---------------------------------------------------------------------------
# Repair, where the routed figures show a need
# ---------------------------------------------------------------------------

# Repair may touch only the new cells: every other cell is kept as it is, and
# no buffer is removed, so that placement and the clock tree stay frozen.
set repaired ""
if {[needs_repair $routed]} {
    set_dont_touch [get_cells *]
    foreach inst $cone_cells {
        unset_dont_touch [get_cells [$inst getName]]
    }
    global_route -start_incremental
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
    set ::env(SKIP_BUFFER_REMOVAL) 1
    repair_design_helper
    repair_setup_and_hold
    legalise_changed $cells_before
    set touched [touched_nets $cells_before $nets_before]
    set rerouted [expr {[route_touched $touched $drc_report] - $unwired_before}]
    read_extracted
    set repaired [figures]
}

set channel [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# ---------------------------------------------------------------------------
# Fill and result
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) $start_dir 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set changes [cell_changes $cells_before]
set masters {}
set counts {added 0 resized 0 moved 0 removed 0}
set listed {}
dict for {name kind} $changes {
    dict incr counts $kind
    if {$kind eq "added"} {
        dict incr masters [[[$block findInst $name] getMaster] getName]
    } else {
        lappend listed "$kind $name"
    }
}
set channel [open $::env(REPORTS_DIR)/5_5_functional_eco_changes.txt w]
puts $channel [join [lsort $listed] \n]
close $channel

set channel [open /proc/self/status]
regexp -line {^VmHWM:\s+([0-9]+) kB} [read $channel] -> peak_kb
close $channel

set lines [list "Functional ECO on [file join $::env(ECO_START_VARIANT) 6_final.odb] with [file tail $::env(ECO_CONE)], extracted parasitics at each corner (ps)"]
lappend lines [table_line "" $header]
lappend lines [table_line before $before]
lappend lines [table_line routed $routed]
if {$repaired ne ""} {
    lappend lines [table_line repaired $repaired]
} else {
    lappend lines "  no repair: no endpoint under its margin and no limit broken"
}
lappend lines "" [format "%-36s %6d" "Registers reconnected" [expr {[llength $roots] / 3}]]
lappend lines [format "%-36s %6d" "Cells added" [dict get $counts added]]
dict for {master count} $masters {
    lappend lines [format "  %-34s %6d" $master $count]
}
foreach kind {removed resized moved} {
    lappend lines [format "%-36s %6d" "Cells $kind" [dict get $counts $kind]]
}
lappend lines [format "%-36s %6d" "Nets touched" [llength $touched]]
lappend lines [format "%-36s %6d" "Nets rerouted" $rerouted]
lappend lines [format "%-36s %6d" "Router violations after the route" $router_violations]
lappend lines [format "%-36s %6d" "Run time (s)" [expr {[clock seconds] - $start_time}]]
lappend lines [format "%-36s %6d" "Peak memory (MB)" [expr {$peak_kb / 1024}]]
set channel [open $::env(REPORTS_DIR)/5_5_functional_eco.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
