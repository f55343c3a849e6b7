# ---------------------------------------------------------------------------
# clock_taps.tcl  Ungated clock taps beside far spare modules
# ---------------------------------------------------------------------------

# Spare modules inside a unit gate's region lie far from every ungated leaf
# net, and a later fix must clock a spare flop on every cycle. Such a module
# gets a buffer whose input joins the nearest ungated leaf net and whose output
# is left open for that fix.

set tap_master [$database findMaster $::env(CLOCK_TAP_BUFFER)]
set tap_reach  [expr {round(($::env(SPARE_REACH) - $::env(CLOCK_TAP_MARGIN)) * $micron)}]
set clock_port $::env(TREE_CLOCK)

# Load points of each ungated leaf net: {net {x y} ...}
set leaf_points {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && ([is_flop $inst] || [string match ICG* $master])} {
            lappend points [$inst getLocation]
        }
    }
    if {![llength $points]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [traced_source [[$driver getInst] findITerm A] 0] kind source
    if {$kind eq "port" && $source eq $clock_port} {
        lappend leaf_points $net $points
    }
}

# Spare flops by module
set modules {}
foreach inst [$block getInsts] {
    if {[regexp "^$::env(SPARE_PREFIX)(\\d+)_sdfhx1_\\d+$" [$inst getName] -> module]} {
        dict lappend modules $module $inst
    }
}

set taps 0
puts "Clock taps, reach [expr {$tap_reach / double($micron)}] um"
dict for {module flops} $modules {
    lassign [[lindex $flops 0] getLocation] x y
    set best inf
    set best_net ""
    foreach {net points} $leaf_points {
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best} {
                set best $distance
                set best_net $net
            }
        }
    }
    if {$best <= $tap_reach} continue
    set tap [odb::dbInst_create $block $tap_master clock_tap_$module]
    [$tap findITerm A] connect $best_net
    $tap setLocation [expr {$x + [[[lindex $flops 0] getMaster] getWidth]}] $y
    $tap setPlacementStatus PLACED
    incr taps
    puts [format "  module %s  %.1f um from %s" $module [expr {$best / double($micron)}] [$best_net getName]]
}
puts "  $taps taps"
global_connect
