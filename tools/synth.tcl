# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of benxi_epd with gatesyn on the restricted cells
# ---------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set out        $env(SYNTH_OUT)
set reports    $env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner, LVT first for the units, then SLVT, then the macros last
set list_file [open $env(DONT_USE_FILE)]
set dont_use  [split [string trim [read $list_file]] "\n"]
close $list_file

# Scan flops come in after the floorplan, and clock gates only where the RTL instantiates them
lappend dont_use SDF* ICG*
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
set_dont_use -quiet $dont_use

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)
foreach directory $env(SYNTH_INCLUDE) {
    read_rtl -include $directory
}
read_rtl -top $top {*}$env(SYNTH_RTL)

# Registers stay as written, so that each one has its scan flop and the
# register-by-register checks find it by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells, optimized across their borders, so that
# cells carry their unit's path in the flat netlist.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -effort $env(SYNTH_EFFORT)

report_results                > $reports/results.txt
report_results
report_cell_usage             > $reports/cell_usage.txt
report_checks -path_count 20  > $reports/checks.txt
report_estimate               > $reports/estimate.txt
report_memories               > $reports/memories.txt
report_self_check             > $reports/self_check.txt

write_netlist -flat -paths $out
