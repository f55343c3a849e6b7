# ---------------------------------------------------------------------------
# handoff_views.tcl  Abstract, netlists and parasitics of the final block
# ---------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(FINAL_ODB)

set design [[ord::get_db_block] getName]
set output $::env(HANDOFF_DIR)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the top
# routes nothing across it. The supply pins keep their M9 straps.
write_abstract_lef -bloat_occupied_layers $output/$design.lef

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_masters [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_masters $output/$design.v

# Fill, tap and decap cells connect to the supplies alone, so they come with them
write_verilog -include_pwr_gnd $output/${design}_physical.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's extraction rules hold a single process corner, so every corner
# gets the same parasitics under its own name.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $output/${design}_$corner.spef
}
