# ---------------------------------------------------------------------------
# shift_power.tcl  Power of a netlist from a simulated activity
# ---------------------------------------------------------------------------

# Libraries and netlist
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# Clocks of the mode, propagated through the tree
foreach {clock period} $::env(POWER_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach {port value} $::env(POWER_CASES) {
  set_case_analysis $value [get_ports $port]
}

# Parasitics
# A driver whose net has no load (an open spare or macro output, a clock tap
# left for a fix) has no wire to extract, so only loaded nets are counted.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set drivers 0
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)/([^/]+)$} $line -> instance port]} {
      continue
    }
    incr drivers
    # The report escapes brackets in instance names as get_pins takes them
    set pin [get_pins -quiet "$instance/$port"]
    if {$pin eq ""} {
      lappend loaded "$instance/$port (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend loaded "$instance/$port"
    }
  }
  puts "PARASITICS $drivers unannotated drivers, [llength $loaded] with loads"
  foreach name [lrange $loaded 0 4] {
    puts "PARASITICS MISSING $name"
  }
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Power by group and by instance, in W
report_power -digits 6
set scene [sta::cmd_scene]
set out [open $::env(POWER_INSTANCES) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  set power [sta::instance_power $instance $scene]
  puts $out "[get_full_name $instance]\t[get_property $instance ref_name]\t[join $power \t]"
}
close $out
puts "POWER INSTANCES WRITTEN"
