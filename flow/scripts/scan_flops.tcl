# ---------------------------------------------------------------------------
# scan_flops.tcl  Flop classes for scan swap, stitching and sizing
# ---------------------------------------------------------------------------

# Scan twins of the plain flops; QN stays QN, so chains invert at each stage
set ::scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port or cell behind a pin, through buffers and inverters, and clock gates for clocks
proc traced_source {iterm through_gates} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none ""]
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list none ""]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUFx|INVx|CKINVDCx)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [list cell $cell]
        }
    }
    return [list none ""]
}

# Spare flops are tied off, on no chain and no tree: every flop search skips them
proc is_spare {inst} {
    string match "$::env(SPARE_PREFIX)*" [$inst getName]
}

proc is_flop {inst} {
    expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![is_spare $inst]}
}

# Dict of flop instance -> {clock root, synchronizer first stage, scan master or ""}
proc classify_flops {block asynchronous_ports} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            lassign [traced_source [$inst findITerm CLK] 1] kind root
            dict set flops $inst root [expr {$kind eq "port" ? $root : ""}]
        }
    }

    dict for {inst facts} $flops {
        lassign [traced_source [$inst findITerm D] 0] kind source
        set first_stage 0
        if {$kind eq "port" && $source in $asynchronous_ports} {
            set first_stage 1
        } elseif {$kind eq "cell" && [dict exists $flops $source]} {
            set first_stage [expr {[dict get $flops $source root] ne [dict get $facts root]}]
        }
        regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour
        set twin ""
        if {!$first_stage && [dict exists $::scan_twins $base]} {
            set twin "[dict get $::scan_twins $base]_ASAP7_75t_$flavour"
        }
        dict set flops $inst first_stage $first_stage
        dict set flops $inst twin $twin
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one chain in shift order, and every buffer or inverter on its shift path
proc chain_members {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 930 "no net on scan_in\[$index\]"
    }
    set net [$port getNet]
    set flops {}
    set buffers {}
    set seen {}
    while 1 {
        set reached {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend reached $inst
                } elseif {$pin eq "A" && [regexp {^(BUFx|HB|INVx|CKINVDCx)} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    set following [[$inst findITerm Y] getNet]
                    if {$following ne "NULL"} {
                        lappend pending $following
                    }
                }
            }
        }
        if {[llength $reached] == 0} break
        if {[llength $reached] > 1} {
            utl::error FLW 931 "chain $index branches after [llength $flops] flops"
        }
        set flop [lindex $reached 0]
        if {[dict exists $seen $flop]} {
            utl::error FLW 932 "chain $index loops at [$flop getName]"
        }
        dict set seen $flop 1
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 933 "chain $index stops at [$flop getName]"
        }
    }
    list $flops $buffers
}
