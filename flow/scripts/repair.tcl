# ---------------------------------------------------------------------------
# repair.tcl  Setup repair, then hold with the smallest buffer alone
# ---------------------------------------------------------------------------

# The delay cells are barred, and the larger buffers are barred while hold is
# mended, so that every hold buffer is HOLD_BUF_CELL.
proc repair_setup_and_hold {} {
    repair_timing_helper -setup

    set other_buffers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {[string match BUF* $name] && $name ne $::env(HOLD_BUF_CELL)} {
                lappend other_buffers $name
            }
        }
    }
    set_dont_use $other_buffers
    repair_timing_helper -hold
    unset_dont_use $other_buffers
    set_dont_use $::env(DONT_USE_CELLS)
}
