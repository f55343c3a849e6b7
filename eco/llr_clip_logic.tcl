# ---------------------------------------------------------------------------
# llr_clip_logic.tcl  Clip marker logic of the LLR beat
# ---------------------------------------------------------------------------

# The caller gives take_cells, use_cell and marker_clock_net: spare cells on
# the layout, new cells on the synthesized netlist.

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
set marker_cells [take_cells $anchor_x $anchor_y [list sdfhx1 nand2x1 $next_kind $keep_kind invx2] "Marker register"]
lassign $marker_cells marker position_nand next_gate keep_gate marker_inverter
foreach inst $marker_cells role {"marker register" "position nonzero" "marker next state" "marker kept or select"
                                 "marker value"} {
    use_cell $inst $role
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
set marker_clock [marker_clock_net $marker $position_0]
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
set read_cells [take_cells $port_x $port_y {sdfhx1 sdfhx1 invx2 oai22x1 ao22x1 aoi22x1 invx2 bufx2} \
    "Skid and output registers"]
lassign $read_cells skid out read_inverter skid_oai choice_ao out_aoi out_inverter port_buffer
foreach inst $read_cells role {"skid register" "output register" "read data inverted" "skid next state"
                               "skid or read, inverted" "output next state" "output value" "port buffer"} {
    use_cell $inst $role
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
