# ---------------------------------------------------------------------------
# macro_pin_access.tcl  Cut blockages beside crowded macro pins
# ---------------------------------------------------------------------------

if {!$::env(MACRO_PIN_CUT_BLOCKAGES)} {
    return
}

# A macro signal pin whose facing supply stripe ends nearer than the wide-metal
# spacing can only be reached flush with its own edge. A via dropped onto it
# from above has a landing wider than the pin, which reaches into the gap and
# breaks that spacing. A blockage on the cut layer above the pin, over the gap,
# keeps access vias a cut spacing away from it, so the router lands them
# outside the macro and enters the pin along its own layer.

set block [ord::get_db_block]
set blocked [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]

    # Pin and stripe shapes in design coordinates, by layer
    set pins    [dict create]
    set stripes [dict create]
    foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set shape [$box getBox]
                $transform apply $shape
                if {$supply} {
                    dict lappend stripes [$layer getName] $shape
                } else {
                    dict lappend pins [$layer getName] $shape
                }
            }
        }
    }

    # Pins under the macro's own obstruction are entered from its edge already
    set covered [dict create]
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set shape [$box getBox]
        $transform apply $shape
        dict lappend covered [$layer getName] $shape
    }

    # Gap between each pin and the stripe end that faces it
    dict for {name shapes} $pins {
        if {![dict exists $stripes $name]} continue
        set layer [[ord::get_db_tech] findLayer $name]
        set cut   [$layer getUpperLayer]
        foreach pin $shapes {
            set hidden 0
            foreach shape [expr {[dict exists $covered $name] ? [dict get $covered $name] : {}}] {
                set hidden [expr {$hidden || [$shape contains $pin]}]
            }
            if {$hidden} continue
            foreach stripe [dict get $stripes $name] {
                set spacing [$layer getSpacing [expr {min([$stripe dx], [$stripe dy])}] [$pin dy]]
                set apart [expr {max([$pin yMin], [$stripe yMin]) - min([$pin yMax], [$stripe yMax])}]
                if {$apart >= $spacing} continue
                if {[$stripe xMin] >= [$pin xMax]} {
                    set left  [$pin xMax]
                    set right [$stripe xMin]
                } elseif {[$stripe xMax] <= [$pin xMin]} {
                    set left  [$stripe xMax]
                    set right [$pin xMin]
                } else {
                    continue
                }
                if {$right - $left >= $spacing} continue
                odb::dbObstruction_create $block $cut $left [$pin yMin] $right [$pin yMax]
                dict incr blocked [$master getName]
                break
            }
        }
    }
}

puts "Macro pin cut blockages"
dict for {name count} $blocked {
    puts [format "  %-20s %5d" $name $count]
}
