# ---------------------------------------------------------------------------
# stage_report.tcl  Slack, clock latency and skew at each corner
# ---------------------------------------------------------------------------

proc corner_names {} {
    lmap scene [sta::scenes] { $scene name }
}

# Worst slack of one corner and side over all path groups
proc corner_slack {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -format slack_only -digits 1
    }
    set slacks [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)$} $text]
    if {![llength $slacks]} {
        utl::error FLW 950 "no $side slack for corner $corner in: $text"
    }
    tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]
}

# Midway between early and late arrival of the clock's rising edge at a pin
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%7.1f %7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Clock arrival at the registers and the macros of one clock, each corner
proc clock_figures {clock} {
    set database [ord::get_db]
    set registers {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [$database findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {![$master isBlock]} {
            lappend registers $pin
        }
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                if {[get_property $pin is_clock]} {
                    lappend macros $pin
                }
            }
        }
    }
    set lines [list "Clock $clock arrival, midway between early and late (ps)"]
    lappend lines [format "  %-8s %-10s %6s %7s %7s %7s %7s" corner sinks count min mean max spread]
    foreach corner [corner_names] {
        foreach {kind pins} [list registers $registers macros $macros all [concat $registers $macros]] {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {[llength $times]} {
                lappend lines [format "  %-8s %-10s %6d %s" $corner $kind [llength $times] [summary $times]]
            }
        }
    }
    join $lines \n
}

# Slack and clock figures of a stage, printed and written to REPORTS_DIR/STAGE_timing.rpt
proc stage_report {stage clock} {
    set file [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
    set lines [list "Stage $stage"]
    lappend lines [format "  %-8s %12s %12s" corner "setup (ps)" "hold (ps)"]
    foreach corner [corner_names] {
        lappend lines [format "  %-8s %12s %12s" $corner [corner_slack $corner max] [corner_slack $corner min]]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    puts $channel [clock_figures $clock]
    close $channel
    report_tns -max -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    foreach corner [corner_names] {
        report_clock_latency -clock $clock -corner $corner -digits 1 >> $file
        report_clock_skew -setup -clock $clock -corner $corner -digits 1 >> $file
        report_clock_skew -hold -clock $clock -corner $corner -digits 1 >> $file
    }
    set channel [open $file]
    puts [read $channel]
    close $channel

    set paths [file join $::env(REPORTS_DIR) ${stage}_paths.rpt]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
}
