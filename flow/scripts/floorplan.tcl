# ---------------------------------------------------------------------------
# floorplan.tcl  Scan flop swap and port placement after the floorplan
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_flops.tcl]

set block    [ord::get_db_block]
set database [ord::get_db]
set micron   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flop swap
# ---------------------------------------------------------------------------

# The kit's scan flops have two pins more than their plain twins, which the
# database refuses to swap in place, so each flop is made anew under its name.
proc replace_master {block inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    return $replacement
}

set flops [classify_flops $block $::env(SCAN_ASYNC_PORTS)]
set swapped 0
set first_stages {}
set no_twin {}
dict for {inst facts} $flops {
    if {[dict get $facts first_stage]} {
        lappend first_stages [$inst getName]
    } elseif {[dict get $facts twin] eq ""} {
        lappend no_twin "[$inst getName] ([[$inst getMaster] getName])"
    } else {
        replace_master $block $inst [$database findMaster [dict get $facts twin]]
        incr swapped
    }
}

puts "Scan swap"
puts [format "  flops                   %6d" [dict size $flops]]
puts [format "  swapped to scan flops   %6d" $swapped]
puts [format "  synchronizer first stages %4d" [llength $first_stages]]
foreach name $first_stages {
    puts "    $name"
}
if {[llength $no_twin]} {
    utl::error FLW 901 "flops without a scan twin: [join [lrange $no_twin 0 9] {, }]"
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set die       [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set core      [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top   [expr {double([$core yMax]) / $micron}]

# Ports of one bus in bit order
proc bus_ports {block name} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend found [list $bit [$bterm getName]]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc place_column {names edge_x first_y pitch layer} {
    set y $first_y
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

# West edge, from the south: clock, resets, ring, then the Gram stream
set west_ports [concat \
    {clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_first} [bus_ports $block ring_in_data] \
    {ring_out_valid ring_out_first} [bus_ports $block ring_out_data] \
    {gram_tvalid gram_tready gram_tlast gram_tuser} [bus_ports $block gram_tdata]]
set west_top [place_column $west_ports 0 $::env(PIN_EDGE_START) $::env(PIN_PITCH) $::env(PIN_LAYER_HORIZONTAL)]

# East edge, below the LLR store
set east_ports [concat {llr_tvalid llr_tready llr_tlast} [bus_ports $block llr_tuser] [bus_ports $block llr_tdata]]
place_column $east_ports $die_width $::env(PIN_EDGE_START) $::env(PIN_PITCH) $::env(PIN_LAYER_HORIZONTAL)

# South edge, west half
set south_ports [concat scan_en [bus_ports $block scan_in] [bus_ports $block scan_out]]
set x [expr {$core_left + 0.1 * ($core_right - $core_left)}]
set south_pitch [expr {0.35 * ($core_right - $core_left) / [llength $south_ports]}]
foreach name $south_ports {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

set placed [llength [concat $west_ports $east_ports $south_ports]]
set ports  [llength [$block getBTerms]]
puts "Ports: $placed placed of $ports, west edge up to [format %.1f $west_top] um"
if {$placed != $ports} {
    utl::error FLW 902 "[expr {$ports - $placed}] ports have no place on an edge"
}
