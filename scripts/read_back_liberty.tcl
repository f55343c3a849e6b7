# ---------------------------------------------------------------------------
# read_back_liberty.tcl  Read the timing models against the netlist
# ---------------------------------------------------------------------------

set errors {}

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN)]} {
    puts "error: $::env(NETLIST) does not link against the kit's libraries"
    exit 1
}

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set clocks {clk ring_clk}

# Driver of an output port, for the ports that are tied off
proc driver_cell {port} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    get_property [get_cells -of_objects $drivers] ref_name
}

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

foreach model $::env(MODELS) {
    set library_name [file rootname [file tail $model]]
    set model_errors {}
    read_liberty $model
    set cell [get_lib_cells -quiet $library_name/$::env(DESIGN)]
    if {[llength $cell] != 1} {
        puts "error: $model has no cell $::env(DESIGN) in a library $library_name"
        exit 1
    }

    # Port list, bus members taken one by one
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {![llength [get_lib_pins -quiet $library_name/$::env(DESIGN)/$name\[*\]]]} {
            lappend pins $name
        }
    }
    set pins [lsort $pins]
    foreach name $ports {
        if {$name ni $pins} {
            lappend model_errors "$library_name: port $name is missing"
        }
    }
    foreach name $pins {
        if {$name ni $ports} {
            lappend model_errors "$library_name: pin $name is no port of the netlist"
        }
    }

    # Arcs from either clock to each port; the insertion delay arcs of a clock
    # port have no start pin.
    set timed {}
    foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
        set from [$arc_set from]
        set to [get_name [$arc_set to]]
        if {$from eq "NULL" || [get_name $from] in $clocks} {
            dict set timed $to [$arc_set role] 1
        }
    }
    set untimed {}
    foreach name $ports {
        if {$name ni $pins} {
            continue
        } elseif {$name in $clocks} {
            if {![dict exists $timed $name "max clock tree path"] || ![dict exists $timed $name "min clock tree path"]} {
                lappend model_errors "$library_name: clock $name has no insertion delay"
            }
        } elseif {![dict exists $timed $name]} {
            set driver [driver_cell $name]
            if {[string match TIE* $driver]} {
                lappend untimed $name
            } else {
                lappend model_errors "$library_name: port $name is not timed against [join $clocks { or }]"
            }
        }
    }
    if {[llength $model_errors]} {
        lappend errors {*}$model_errors
        continue
    }
    set timed_count [expr {[llength $ports] - [llength $untimed] - [llength $clocks]}]
    puts "read back $library_name: the [llength $pins] ports of the netlist, $timed_count timed against\
        [join $clocks { or }], clocks with insertion delay, tied off without arcs: [join $untimed { }]"
}

foreach error $errors {
    puts "error: $error"
}
if {[llength $errors]} {
    exit 1
}
