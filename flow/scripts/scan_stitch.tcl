# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after a first placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_flops.tcl]

set block [ord::get_db_block]

# A first placement gives the flops their places; the ports are fixed already.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ---------------------------------------------------------------------------
# Chains by clock and location
# ---------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Serpentine order inside a strip: north through the west half, back south through the east half
proc strip_order {flops} {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

set flops [classify_flops $block $::env(SCAN_ASYNC_PORTS)]
set by_clock {}
dict for {inst facts} $flops {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend by_clock [dict get $facts root] $inst
    }
}

set chains {}
set next_port 0
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $by_clock $clock]} {
        utl::error FLW 921 "no scan flops on clock $clock"
    }
    set members [lsort -integer -index 1 [lmap inst [dict get $by_clock $clock] { list $inst {*}[centre $inst] }]]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lmap entry [lrange $members $first $last] { lindex $entry 0 }]
        lappend chains $next_port $clock [strip_order $strip]
        incr next_port
    }
    dict unset by_clock $clock
}
if {[dict size $by_clock]} {
    utl::error FLW 922 "scan flops on clocks without chains: [dict keys $by_clock]"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set enable [port_net $block scan_en]
puts "Scan chains"
foreach {index clock members} $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set previous [output_net $block $inst]
    }

    # scan_out leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous
    puts [format "  chain %d  %-8s %5d flops  %s ... %s" $index $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
