# ---------------------------------------------------------------------------
# dont_use.tcl  Restricted cell list for steps that do not set it
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
