# ---------------------------------------------------------------------------
# clock_arrivals.tcl  Clock arrival at every sink, both corners
# ---------------------------------------------------------------------------

set results $::env(RESULTS)
set kit     $::env(KIT)
set macros  $::env(MACRO_NAMES)

# Corners
define_corners slow fast
foreach {corner key} {slow SS fast FF} {
    foreach library [lsort [glob $::env(LIB_DIR)/*_${key}_*]] {
        read_liberty -corner $corner $library
    }
    foreach macro $macros {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}

# Final database
read_verilog $results/6_final.v
link_design $::env(DESIGN)
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]

# Early and late arrival of the rising clock edge at a pin, in ps
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Sinks by clock and kind
set macro_cells {}
foreach macro $macros {
    lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
if {![llength $macro_cells]} {
    error "no instance of the macros $macros"
}
set macro_names [lmap cell $macro_cells { get_full_name $cell }]
set macro_pins {}
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
        }
    }
}

# Written under a temporary name, so that a failed run leaves no table
set channel [open $::env(CLOCK_ARRIVALS).part w]
puts $channel [join {clock corner kind pin early late} \t]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set flops {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
            lappend flops $pin
        }
    }
    set written 0
    foreach corner {slow fast} {
        foreach {kind pins} [list port [get_ports $clock] flop $flops macro $macro_pins] {
            foreach pin $pins {
                set times [rise_arrival $pin $corner $clock]
                if {[llength $times]} {
                    puts $channel [join [list $clock $corner $kind [get_full_name $pin] {*}$times] \t]
                    incr written
                }
            }
        }
    }
    puts "$clock: $written arrivals"
    if {!$written} {
        error "no arrival found for clock $clock"
    }
}
close $channel
file rename -force $::env(CLOCK_ARRIVALS).part $::env(CLOCK_ARRIVALS)
