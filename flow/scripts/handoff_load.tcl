# ---------------------------------------------------------------------------
# handoff_load.tcl  Final database with libraries and parasitics by corner
# ---------------------------------------------------------------------------

read_db $::env(FINAL_ODB)
set design [[ord::get_db_block] getName]

define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
    read_spef -corner $corner $::env(HANDOFF_DIR)/${design}_$corner.spef
}

# The port delays count from the mean clock arrival at the registers, which
# the constraints find only with the tree built.
set ::clock_tree_built 1
