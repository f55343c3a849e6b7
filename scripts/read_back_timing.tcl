# ---------------------------------------------------------------------------
# read_back_timing.tcl  Read netlist, parasitics and one mode's constraints
# ---------------------------------------------------------------------------

set errors {}
set corners $::env(HANDOFF_CORNERS)

proc stop_on_errors {} {
    foreach error $::errors {
        puts "error: $error"
    }
    if {[llength $::errors]} {
        exit 1
    }
}

define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN)]} {
    puts "error: $::env(NETLIST) does not link against the kit's libraries"
    exit 1
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A constraint that names nothing in the netlist is only a warning to the
# reader, so every message of the read counts as an error here.
set result [with_output_to_variable messages { read_sdc $::env(SDC) }]
foreach line [split "$messages\n$result" \n] {
    if {[string trim $line] ne ""} {
        lappend errors "read_sdc: $line"
    }
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
    lappend errors "the constraints define no clock"
}
# Spare flops have their clock tied low, so they are the only registers that
# may stay unclocked. Without SPARE_PREFIX none may. A spare that a fix put to
# use (USED_SPARES, a list of instance, master and role) is a register of the
# function and must be clocked.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    if {[catch {open $::env(USED_SPARES)} list_file]} {
        lappend errors "no used-spare list $::env(USED_SPARES)"
    } else {
        foreach line [split [read $list_file] \n] {
            if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
                continue
            }
            set words [regexp -all -inline {\S+} $line]
            if {[llength $words] < 3} {
                lappend errors "used-spare list line unread: $line"
                continue
            }
            set name [lindex $words 0]
            if {$spare_prefix eq "" || [string first $spare_prefix $name] != 0} {
                lappend errors "used spare $name is not a spare cell"
            } elseif {![llength [get_cells -quiet $name]]} {
                lappend errors "used spare $name is not in the netlist"
            }
            lappend used_spares $name
        }
        close $list_file
    }
}
set spare_flops 0
with_output_to_variable unclocked { check_setup -verbose -no_clock }
foreach line [split $unclocked \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
        continue
    }
    set instance [lindex [split $line /] 0]
    if {$spare_prefix ne "" && [string first $spare_prefix $line] == 0 && [regexp {^[^/]+/CLK$} $line]
            && [lsearch -exact $used_spares $instance] < 0} {
        incr spare_flops
    } elseif {[lsearch -exact $used_spares $instance] >= 0} {
        lappend errors "unclocked: $line, a spare that a fix uses"
    } else {
        lappend errors "unclocked: $line"
    }
}

stop_on_errors

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Outputs that drive nothing have no net in the parasitics and are left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        lappend errors "unannotated driver $name is not in the netlist"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        incr open
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend errors "net [get_full_name $net] has no parasitics"
    } else {
        incr open
    }
}

stop_on_errors

# Worst slack over both corners as read here, for the record only
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "read back [file tail $::env(SDC)]: [file tail $::env(NETLIST)] linked, parasitics of [join $corners { and }] on every\
    loaded net ($open outputs drive nothing), clocks [join $clocks { and }], every register clocked but\
    $spare_flops spare flops[expr {[llength $used_spares] ? " and [llength $used_spares] spares in use" : ""}],\
    worst setup slack [lindex $setup end] ps, worst hold slack [lindex $hold end] ps"
