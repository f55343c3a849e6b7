# ---------------------------------------------------------------------------
# read_back_layout.tcl  Read the abstract and physical netlist back
# ---------------------------------------------------------------------------

set errors {}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# ---------------------------------------------------------------------------
# Physical netlist
# ---------------------------------------------------------------------------

read_verilog $::env(PHYSICAL_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set instances 0
set physical 0
foreach inst [$block getInsts] {
    incr instances
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
    }
}
if {!$physical} {
    lappend errors "the physical netlist holds no fill, tap or decap cell"
}
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Read after linking, because the abstract's macro has the design's name
read_lef $::env(HANDOFF_LEF)
set abstract [[ord::get_db] findMaster $::env(DESIGN)]
if {$abstract eq "NULL"} {
    puts "error: $::env(HANDOFF_LEF) holds no macro $::env(DESIGN)"
    exit 1
}
if {[$abstract getType] ne "BLOCK"} {
    lappend errors "the abstract's class is [$abstract getType], not BLOCK"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$abstract getWidth]
set height [$abstract getHeight]

# Pins: supplies on M9, signals on the die edge
set pins {}
set signals 0
foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    lappend pins $name
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                set on_edge 1
            }
        }
    }
    set use [$mterm getSigType]
    switch $name {
        VDD { set wanted POWER }
        VSS { set wanted GROUND }
        default { set wanted SIGNAL }
    }
    if {$use ne $wanted} {
        lappend errors "pin $name has USE $use, not $wanted"
    }
    if {$wanted eq "SIGNAL"} {
        incr signals
        if {!$on_edge} {
            lappend errors "signal pin $name does not reach the die edge"
        }
    } elseif {[dict keys $layers] ne "M9"} {
        lappend errors "supply pin $name lies on [dict keys $layers], not M9 alone"
    }
}
foreach name {VDD VSS} {
    if {$name ni $pins} {
        lappend errors "the abstract has no supply pin $name"
    }
}

# Obstructions on every metal layer
set blocked {}
foreach box [$abstract getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $blocked $layer]} {
        lappend errors "the abstract has no obstruction on $layer"
    }
}

# Pins against the netlist's ports
set pins [lsort $pins]
foreach name $ports {
    if {$name ni $pins} {
        lappend errors "port $name has no pin in the abstract"
    }
}
foreach name $pins {
    if {$name ni $ports} {
        lappend errors "pin $name is no port of the netlist"
    }
}

foreach error $errors {
    puts "error: $error"
}
if {[llength $errors]} {
    exit 1
}
puts [format "read back LEF: macro %s, %.3f x %.3f um, %d signal pins on the edge, VDD and VSS on M9, obstructions on %s" \
    [$abstract getName] [expr {double($width) / $micron}] [expr {double($height) / $micron}] $signals \
    [join [lsort [dict keys $blocked]] " "]]
puts "read back physical netlist: $instances instances, $physical of them fill, tap or decap, [llength $ports] ports as the abstract's pins"
