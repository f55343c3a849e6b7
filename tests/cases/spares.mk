# ---------------------------------------------------------------------------
# spares.mk  Layout settings of the small spare-cell cases
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Modules of seven cells: the logic cells and the flop take 2 high and 7 low
# loads, so one TIEHIx1 and two TIELOx1 at a fanout of 4.
export SPARE_PREFIX      = spare_
export SPARE_LOGIC       = NAND2x1 1 NOR2x1 1 \
                           INVx2 1
export SPARE_FLOPS       = SDFHx1 1
export SPARE_TIE_FANOUT  = 4
export SPARE_DENSE_PITCH = 15
export SPARE_DENSE_UNITS = u_llr
export SPARE_REACH       = 12
