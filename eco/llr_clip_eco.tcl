# ---------------------------------------------------------------------------
# llr_clip_eco.tcl  Clip marker of the LLR beat from spare cells
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/stage_report.tcl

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

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc find_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    utl::error FLW 990 "no instance $name in the database"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 991 "[plain_name $inst]/$pin is on no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers in the combinational fan-in of a net (memoised)
proc fanin_registers {net} {
    global fanin_memo
    set name [$net getName]
    if {[info exists fanin_memo($name)]} {
        return $fanin_memo($name)
    }
    set fanin_memo($name) {}
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        set result [list <port>]
    } elseif {[is_register [$iterm getInst]]} {
        set result [list [plain_name [$iterm getInst]]]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set result [list <macro>]
    } else {
        set result {}
        foreach input [input_nets [$iterm getInst]] {
            lappend result {*}[fanin_registers $input]
        }
        set result [lsort -unique $result]
    }
    set fanin_memo($name) $result
    return $result
}

# Function of a cell's output pin from its Liberty view, as a Tcl expression
# on the array "in" of input values
proc output_expression {master pin} {
    global expressions
    if {![info exists expressions($master/$pin)]} {
        set port [lindex [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "name == $pin"] 0]
        set function [get_property $port function]
        if {$function eq ""} {
            utl::error FLW 993 "no function for $master/$pin"
        }
        set expressions($master/$pin) [string map {! ~ * & + |} [regsub -all {[A-Za-z_]\w*} $function {$in(&)}]]
    }
    return $expressions($master/$pin)
}

# Values of a net over every test vector at once, one bit a vector (memoised)
proc simulate {net} {
    global simulated vector_mask
    set name [$net getName]
    if {[info exists simulated($name)]} {
        return $simulated($name)
    }
    set iterm [driver $net]
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        utl::error FLW 994 "the select's cone reaches [plain_name $inst], which has no test value"
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set in([[$input getMTerm] getName]) [simulate [$input getNet]]
        }
    }
    set value [expr "([output_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]]) & $vector_mask"]
    set simulated($name) $value
    return $value
}

# Test vectors of one dimension's product registers, with the select that the
# specification gives for each: overflow, or rnd(diff g, 19) above 127, where
# the rounded magnitude is (low + high * 2^12 + 2^18 - 1 + !sign) / 2^19.
# A third of the vectors sit at rounded magnitudes 126 to 129 and 255 to 256.
proc select_vectors {registers dimension count} {
    global simulated vector_mask
    expr {srand(2101)}
    array unset simulated
    set vector_mask [expr {(1 << $count) - 1}]
    set values [dict create]
    foreach register $registers {
        dict set values $register 0
    }
    set expected 0
    for {set vector 0} {$vector < $count} {incr vector} {
        set sign [expr {rand() < 0.5}]
        set over [expr {rand() < 0.05}]
        set kind [expr {rand()}]
        if {$kind < 0.35} {
            set low [expr {int(rand() * (1 << 30))}]
            set high [expr {int(rand() * (1 << 30)) >> int(rand() * 31)}]
        } elseif {$kind < 0.65} {
            set low [expr {int(rand() * (1 << 30)) >> int(rand() * 31)}]
            set high [expr {int(rand() * (1 << 30)) >> int(rand() * 31)}]
        } else {
            set magnitude [lindex {126 127 128 129 255 256} [expr {int(rand() * 6)}]]
            set sum [expr {($magnitude << 19) + int(rand() * 7) - 3 - 0x3ffff - !$sign}]
            set high [expr {int(rand() * (($sum >> 12) + 1))}]
            set low [expr {$sum - ($high << 12)}]
            if {$low < 0 || $low >= (1 << 30)} {
                set low [expr {int(rand() * (1 << 30))}]
            }
        }
        set select [expr {$over || (($low + ($high << 12) + 0x3ffff + !$sign) >> 26) != 0}]
        set expected [expr {$expected | ($select << $vector)}]
        foreach register $registers {
            if {![regexp "product_(\[a-z\]+)_$dimension\\\[?(\[0-9\]*)" $register -> kind bit]} continue
            switch $kind {
                low  { set bit_value [expr {($low >> $bit) & 1}] }
                high { set bit_value [expr {($high >> $bit) & 1}] }
                over { set bit_value $over }
                sign { set bit_value $sign }
            }
            dict set values $register [expr {[dict get $values $register] | ($bit_value << $vector)}]
        }
    }
    foreach register $registers {
        set qn [pin_net [find_inst $register] QN]
        set simulated([$qn getName]) [expr {~[dict get $values $register] & $vector_mask}]
    }
    return $expected
}

# The clamp select of one dimension is found in the forward cone of its
# overflow register: among the nets whose fan-in is exactly that dimension's
# product, overflow and sign registers, the one where the select is formed,
# that is, whose value equals the select (or its inverse) over the test
# vectors and is not merely a buffered or inverted copy of such a net.
proc clamp_select {dimension} {
    global vector_mask
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [regexp "^u_llr\\.product_(low|high|over|sign)_$dimension\[\\\[\$\]" [plain_name $inst]]} {
            lappend registers [plain_name $inst]
        }
    }
    set registers [lsort $registers]
    set overflow [find_inst "u_llr.product_over_$dimension\$_DFF_P_"]
    set start [pin_net $overflow QN]
    set cone [list $start]
    set queue [list $start]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [lsearch -exact $cone $next] >= 0} continue
                lappend cone $next
                lappend queue $next
            }
        }
    }
    set expected [select_vectors $registers $dimension 4096]
    set inverse [expr {~$expected & $vector_mask}]
    set equal {}
    puts "Clamp select $dimension: [llength $registers] product registers, [llength $cone] nets in the\
        overflow's cone"
    foreach net $cone {
        if {$net eq $start || [fanin_registers $net] ne $registers} continue
        set value [simulate $net]
        set differ [expr {min([bit_count [expr {$value ^ $expected}]], [bit_count [expr {$value ^ $inverse}]])}]
        set source [[driver $net] getInst]
        puts [format "  %-20s %-24s %2d loads  %4d of 4096 vectors differ from the select or its inverse" \
                  [plain_name $net] [[$source getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $differ]
        if {$differ == 0} {
            dict set equal [$net getName] [expr {$value == $inverse}]
        }
    }
    set candidates {}
    dict for {name inverted} $equal {
        set source [[driver [$block findNet $name]] getInst]
        set copy 0
        if {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            set copy [dict exists $equal [[lindex [input_nets $source] 0] getName]]
        }
        if {!$copy} {
            lappend candidates [$block findNet $name]
        }
    }
    if {[llength $candidates] != 1} {
        utl::error FLW 992 "[llength $candidates] nets qualify as the $dimension clamp select, not exactly one"
    }
    set net [lindex $candidates 0]
    set inverted [dict get $equal [$net getName]]
    puts "Clamp select $dimension: [plain_name $net], driven by\
        [plain_name [[driver $net] getInst]] ([[[[driver $net] getInst] getMaster] getName]),\
        [expr {$inverted ? "inverted" : "true"}]"
    list $net $inverted
}

proc bit_count {value} {
    set count 0
    while {$value} {
        set value [expr {$value & ($value - 1)}]
        incr count
    }
    return $count
}

# The two legs of an AO22, each a pair of nets
proc ao22_legs {inst} {
    if {![string match AO22* [[$inst getMaster] getName]]} {
        utl::error FLW 994 "[plain_name $inst] is not an AO22"
    }
    list [list [pin_net $inst A1] [pin_net $inst A2]] [list [pin_net $inst B1] [pin_net $inst B2]]
}

proc leg_partner {legs net} {
    foreach leg $legs {
        set index [lsearch -exact $leg $net]
        if {$index >= 0} {
            return [lindex $leg [expr {1 - $index}]]
        }
    }
    utl::error FLW 995 "no leg holds [plain_name $net]"
}

# A register's value, from the inverter on its QN
proc register_value {register} {
    foreach iterm [[pin_net $register QN] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    utl::error FLW 998 "[plain_name $register]/QN drives no inverter"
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
proc take_spares {x y kinds label} {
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
proc free_spare {inst role} {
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

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Leaf clock net of the register nearest a point
proc nearest_leaf {x y} {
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

proc centre {objects} {
    set xs {}
    set ys {}
    foreach object $objects {
        set box [$object getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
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
# Nets of the change
# ---------------------------------------------------------------------------

lassign [clamp_select re] select_re select_re_inverted
lassign [clamp_select im] select_im select_im_inverted
if {$select_re_inverted && $select_im_inverted} {
    utl::error FLW 997 "both clamp selects are inverted; the marker logic here takes at least one true select"
}

set position_0 [find_inst {u_llr.product_position[0]$_DFF_P_}]
set position_1 [find_inst {u_llr.product_position[1]$_DFF_P_}]
set position_0_inverted [pin_net $position_0 QN]
set position_1_inverted [pin_net $position_1 QN]

set store [find_inst u_llr_store.g_macro.u_macro]
set store_write [$store findITerm {wd_in[54]}]
set store_read [pin_net $store {rd_out[54]}]
set port [$block findBTerm {llr_tdata[54]}]
set port_net [$port getNet]

# Selects of bit 53's skid and output registers, which bit 54 shares
set read_53 [pin_net $store {rd_out[53]}]
set skid_53 [find_inst {u_llr.skid_data[53]$_DFFE_PP_}]
set skid_value_53 [register_value $skid_53]
set skid_legs [ao22_legs [[driver [pin_net $skid_53 D]] getInst]]
set skid_load [leg_partner $skid_legs $read_53]
set skid_keep [leg_partner $skid_legs $skid_value_53]

set out_53 [find_inst {u_llr.out_data[53]$_DFFE_PP_}]
set out_legs [ao22_legs [[driver [pin_net $out_53 D]] getInst]]
set out_keep [leg_partner $out_legs [register_value $out_53]]
set out_choice_53 NULL
foreach net [concat {*}$out_legs] {
    set source [driver $net]
    if {$source ne "NULL" && [string match AO22* [[[$source getInst] getMaster] getName]]} {
        set out_choice_53 $net
    }
}
if {$out_choice_53 eq "NULL"} {
    utl::error FLW 999 "[plain_name $out_53]/D has no leg from the skid select"
}
set out_load [leg_partner $out_legs $out_choice_53]
set choice_legs [ao22_legs [[driver $out_choice_53] getInst]]
set choice_skid [leg_partner $choice_legs $skid_value_53]
set choice_read [leg_partner $choice_legs $read_53]

foreach {label net} [list "skid load" $skid_load "skid keep" $skid_keep "out load" $out_load "out keep" $out_keep \
                         "out takes skid" $choice_skid "out takes read" $choice_read \
                         "position 0 inverted" $position_0_inverted "position 1 inverted" $position_1_inverted] {
    puts [format "  %-22s %s" $label [plain_name $net]]
}

# ---------------------------------------------------------------------------
# Marker register
# ---------------------------------------------------------------------------

global_route -start_incremental

# next = select re | select im | (marker & position != 0). A NAND2 gives the
# nonzero position. With both selects true, an AO22 takes the kept marker and
# one select and an OR2 the other. With one select inverted, an AOI22 and a
# NAND2 on the inverted select do the same.
if {$select_re_inverted || $select_im_inverted} {
    set keep_kind aoi22x1
    set next_kind nand2x1
} else {
    set keep_kind ao22x1
    set next_kind or2x2
}
if {$select_re_inverted} {
    set select_next $select_re
    set select_keep $select_im
} else {
    set select_next $select_im
    set select_keep $select_re
}
set anchors [list [[driver $select_re] getInst] [[driver $select_im] getInst] $position_0 $position_1]
lassign [centre $anchors] anchor_x anchor_y
set marker_cells [take_spares $anchor_x $anchor_y [list sdfhx1 nand2x1 $next_kind $keep_kind invx2] "Marker register"]
lassign $marker_cells marker position_nand next_gate keep_gate marker_inverter
foreach inst $marker_cells role {"marker register" "position nonzero" "marker next state" "marker kept or select"
                                 "marker value"} {
    free_spare $inst $role
}

set position_nonzero [new_net llr_clip_position_nonzero]
set marker_inverted [new_net llr_clip_marker_n]
set marker_value [new_net llr_clip_marker]
set marker_keep [new_net llr_clip_marker_keep]
set marker_next [new_net llr_clip_marker_next]

connect $position_nand A $position_0_inverted
connect $position_nand B $position_1_inverted
connect $position_nand Y $position_nonzero
connect $marker QN $marker_inverted
connect $marker_inverter A $marker_inverted
connect $marker_inverter Y $marker_value
connect $keep_gate A1 $marker_value
connect $keep_gate A2 $position_nonzero
connect $keep_gate B1 $select_keep
connect $keep_gate B2 $select_keep
connect $keep_gate Y $marker_keep
connect $next_gate A $select_next
connect $next_gate B $marker_keep
connect $next_gate Y $marker_next
connect $marker D $marker_next
lassign [$marker getLocation] marker_x marker_y
set marker_clock [nearest_leaf $marker_x $marker_y]
connect $marker CLK $marker_clock

# The store's bit 54 leaves its tie cell for the marker
set store_tie [$store_write getNet]
$store_tie setDoNotTouch 0
$store_write disconnect
$store_write connect $marker_value

# ---------------------------------------------------------------------------
# Skid and output registers
# ---------------------------------------------------------------------------

# skid = load ? read : skid (OAI22 on inverted data), choice = inverted
# skid or read (AO22), out = load ? choice : out (AOI22 on inverted data)
lassign [centre [list $port]] port_x port_y
set read_cells [take_spares $port_x $port_y {sdfhx1 sdfhx1 invx2 oai22x1 ao22x1 aoi22x1 invx2 bufx2} \
    "Skid and output registers"]
lassign $read_cells skid out read_inverter skid_oai choice_ao out_aoi out_inverter port_buffer
foreach inst $read_cells role {"skid register" "output register" "read data inverted" "skid next state"
                               "skid or read, inverted" "output next state" "output value" "port buffer"} {
    free_spare $inst $role
}

set read_inverted [new_net llr_clip_read_n]
set skid_inverted [new_net llr_clip_skid_n]
set skid_next [new_net llr_clip_skid_next]
set choice_inverted [new_net llr_clip_choice_n]
set out_inverted [new_net llr_clip_out_n]
set out_next [new_net llr_clip_out_next]
set out_value [new_net llr_clip_out]

connect $read_inverter A $store_read
connect $read_inverter Y $read_inverted
connect $skid QN $skid_inverted
connect $skid_oai A1 $skid_keep
connect $skid_oai A2 $read_inverted
connect $skid_oai B1 $skid_load
connect $skid_oai B2 $skid_inverted
connect $skid_oai Y $skid_next
connect $skid D $skid_next
connect $choice_ao A1 $choice_skid
connect $choice_ao A2 $skid_inverted
connect $choice_ao B1 $choice_read
connect $choice_ao B2 $read_inverted
connect $choice_ao Y $choice_inverted
connect $out QN $out_inverted
connect $out_aoi A1 $out_load
connect $out_aoi A2 $choice_inverted
connect $out_aoi B1 $out_keep
connect $out_aoi B2 $out_inverted
connect $out_aoi Y $out_next
connect $out D $out_next
connect $out_inverter A $out_inverted
connect $out_inverter Y $out_value
connect $port_buffer A $out_value

# The port leaves its tie cell for the spare buffer. The tie cell keeps a
# net of its own, as the store's tie cell does, so that the netlist still
# holds it.
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect [new_net llr_clip_port_tie]
    }
}
$port_net setDoNotTouch 0
connect $port_buffer Y $port_net

set out_clock [pin_net $out_53 CLK]
connect $skid CLK $out_clock
connect $out CLK $out_clock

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
    set buffer [lindex [take_spares $store_x $store_y {bufx2} "Hold buffer"] 0]
    free_spare $buffer "hold buffer [expr {[llength $hold_chain] + 1}] of the store's bit 54"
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
