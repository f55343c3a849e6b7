# ---------------------------------------------------------------------------
# llr_clip_eco.tcl  Clip marker of the LLR beat from spare cells
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/stage_report.tcl
source eco/llr_clip_query.tcl

set start_time [clock seconds]
set start_dir [file join .. $::env(ECO_START_VARIANT)]
load_design [file join $start_dir 6_final.odb] [file join $start_dir 6_final.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc read_extracted {} {
    set spef [file join $::env(OBJECTS_DIR) llr_clip_eco.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [corner_names] {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

proc figures {} {
    set row {}
    foreach corner [corner_names] {
        lappend row [corner_slack $corner max] [corner_slack $corner min]
    }
    lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
}

proc figures_header {} {
    set columns {}
    foreach corner [corner_names] {
        lappend columns "$corner setup" "$corner hold"
    }
    lappend columns slew cap fanout
}

proc table_line {label values} {
    format "  %-8s%s" $label [join [lmap value $values { format " %12s" $value }] ""]
}

# Every instance, fill included, with its master, place and orientation
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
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

# Spare modules with their free cells, nearest first to a point
proc spare_modules_near {x y} {
    global used
    set modules {}
    set distances {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_[0-9]+)_(\w+)_[0-9]+$} $name -> module kind]} continue
        if {[string match tie* $kind] || [dict exists $used $name]} continue
        dict lappend modules $module $name
        lassign [$inst getLocation] ix iy
        dict lappend distances $module [expr {abs($ix - $x) + abs($iy - $y)}]
    }
    set ranked {}
    dict for {module names} $modules {
        lappend ranked [list [tcl::mathfunc::min {*}[dict get $distances $module]] $module $names]
    }
    lsort -integer -index 0 $ranked
}

# The nearest module that holds every cell kind asked for
proc take_cells {x y kinds label} {
    foreach entry [spare_modules_near $x $y] {
        lassign $entry distance module free
        set taken {}
        foreach kind $kinds {
            set match [lsearch -glob -inline $free "*_${kind}_*"]
            if {$match eq ""} break
            lappend taken $match
            set free [lsearch -all -inline -not -exact $free $match]
        }
        if {[llength $taken] == [llength $kinds]} {
            puts [format "%s: module %s, %.1f um away" $label $module [expr {$distance / 1000.0}]]
            return [lmap name $taken { [ord::get_db_block] findInst $name }]
        }
    }
    utl::error FLW 996 "no spare module holds $kinds"
}

# A spare leaves its tie nets: dont_touch is cleared on the cell and on each
# tie net that it leaves, and set again on both once the cell is wired.
proc use_cell {inst role} {
    global used rewired_ties
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        if {[regexp {^(CLK|D)$} [[$iterm getMTerm] getName]] || ![is_register $inst]} {
            $net setDoNotTouch 0
            dict set rewired_ties [$net getName] 1
            $iterm disconnect
        }
    }
    dict set used [$inst getName] [list [[$inst getMaster] getName] $role]
}

# The marker joins the leaf clock net of the register nearest its place
proc marker_clock_net {marker reference} {
    lassign [$marker getLocation] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lindex $best 1
}

# Worst slack of the paths into one pin at one corner, in ps
proc pin_slack {pin side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -to $pin -format end -digits 1
    }
    if {![regexp -line {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)$} $text -> slack]} {
        return "none"
    }
    return $slack
}

proc sta_pin {inst pin} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"
}

# ---------------------------------------------------------------------------
# Figures before
# ---------------------------------------------------------------------------

read_extracted
set header [figures_header]
set before [figures]
puts [table_line "" $header]
puts [table_line before $before]

set cells_before [cell_state]
set nets_before [net_state]
set used [dict create]
set rewired_ties [dict create]

# ---------------------------------------------------------------------------
# Marker, skid and output registers from spare cells
# ---------------------------------------------------------------------------

global_route -start_incremental
source eco/llr_clip_logic.tcl

# ---------------------------------------------------------------------------
# Hold at the store
# ---------------------------------------------------------------------------

# The store's data inputs need 50 ps of hold. Spare buffers nearest the pin
# go in front of it until placement estimates give the target at the fast
# corner, which leaves room for the routed wires.
set hold_target $::env(LLR_CLIP_HOLD_TARGET)
set store_pin [sta_pin $store {wd_in[54]}]
lassign [centre [list $store_write]] store_x store_y
set hold_chain {}
estimate_parasitics -placement
while {1} {
    set slack [pin_slack $store_pin min fast]
    puts [format "Hold at the store's bit 54 with %d spare buffers: %s ps (estimated)" [llength $hold_chain] $slack]
    if {$slack ne "none" && $slack >= $hold_target} break
    if {[llength $hold_chain] == $::env(LLR_CLIP_HOLD_BUFFERS_MAX)} {
        utl::error FLW 989 "hold at the store's bit 54 is $slack ps after [llength $hold_chain] spare buffers"
    }
    set buffer [lindex [take_cells $store_x $store_y {bufx2} "Hold buffer"] 0]
    use_cell $buffer "hold buffer [expr {[llength $hold_chain] + 1}] of the store's bit 54"
    set feed [$store_write getNet]
    set delayed [new_net llr_clip_hold_[expr {[llength $hold_chain] + 1}]]
    $store_write disconnect
    connect $buffer A $feed
    connect $buffer Y $delayed
    $store_write connect $delayed
    lappend hold_chain $buffer
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set touched {}
dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_llr_clip.rpt
set drc_report $::env(REPORTS_DIR)/5_5_llr_clip_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
    utl::error FLW 988 "the ECO left unrouted nets"
}
set channel [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# ---------------------------------------------------------------------------
# dont_touch again, and the cells unchanged
# ---------------------------------------------------------------------------

dict for {name entry} $used {
    set inst [$block findInst $name]
    if {![is_register $inst]} {
        $inst setDoNotTouch 1
    }
}
dict for {name flag} $rewired_ties {
    [$block findNet $name] setDoNotTouch 1
}

set changed 0
dict for {name state} [cell_state] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        puts "Changed cell: $name"
        incr changed
    }
}
if {$changed || [dict size [cell_state]] != [dict size $cells_before]} {
    utl::error FLW 987 "the ECO changed $changed cells; a metal-only change keeps every cell"
}

# ---------------------------------------------------------------------------
# Figures after and result
# ---------------------------------------------------------------------------

read_extracted
set after [figures]

set endpoints [list "marker D" [sta_pin $marker D] "skid D" [sta_pin $skid D] "output D" [sta_pin $out D] \
                    "store wd_in\[54\]" $store_pin "port llr_tdata\[54\]" [get_ports {llr_tdata[54]}]]
set endpoint_lines [list [format "  %-22s %12s %12s %12s %12s" endpoint "slow setup" "slow hold" "fast setup" \
                                                                       "fast hold"]]
foreach {label pin} $endpoints {
    set row {}
    foreach corner {slow fast} {
        lappend row [pin_slack $pin max $corner] [pin_slack $pin min $corner]
    }
    lappend endpoint_lines [format "  %-22s %12s %12s %12s %12s" $label {*}$row]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) $start_dir 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc

set channel [open $::env(RESULTS_DIR)/used_spares.txt w]
puts $channel "# Spare cells used by the clip marker ECO, written by eco/llr_clip_eco.tcl"
puts $channel "# instance  master  role"
dict for {name entry} $used {
    puts $channel [format "%-24s %-22s %s" $name {*}$entry]
}
close $channel

set lines [list "Clip marker ECO on [file join $::env(ECO_START_VARIANT) 6_final.odb], extracted parasitics (ps)"]
lappend lines [table_line "" $header] [table_line before $before] [table_line after $after] ""
lappend lines "Nets found" [format "  %-22s %s (%s)" "clamp select re" [plain_name $select_re] \
                                [expr {$select_re_inverted ? "inverted" : "true"}]]
lappend lines [format "  %-22s %s (%s)" "clamp select im" [plain_name $select_im] \
                   [expr {$select_im_inverted ? "inverted" : "true"}]]
foreach {label net} [list "position 0 inverted" $position_0_inverted "position 1 inverted" $position_1_inverted \
                         "skid load" $skid_load "skid keep" $skid_keep "output load" $out_load \
                         "output keep" $out_keep "output takes skid" $choice_skid "output takes read" $choice_read \
                         "store read bit 54" $store_read "marker clock" $marker_clock "output clock" $out_clock] {
    lappend lines [format "  %-22s %s" $label [plain_name $net]]
}
lappend lines "" "Spare cells used"
dict for {name entry} $used {
    lappend lines [format "  %-24s %-22s %s" $name {*}$entry]
}
lappend lines "" "New endpoints" {*}$endpoint_lines ""
lappend lines [format "%-34s %6d" "Cells changed" $changed]
lappend lines [format "%-34s %6d" "Nets touched" [llength $touched]]
lappend lines [format "%-34s %6d" "Hold buffers" [llength $hold_chain]]
lappend lines [format "%-34s %6d" "Router violations after the route" $router_violations]
lappend lines [format "%-34s %6d" "Run time (s)" [expr {[clock seconds] - $start_time}]]
set channel [open $::env(REPORTS_DIR)/5_5_llr_clip_eco.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
