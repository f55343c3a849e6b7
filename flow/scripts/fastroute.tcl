# ---------------------------------------------------------------------------
# fastroute.tcl  Global-route layer adjustments
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/fastroute.tcl

# M6 is the one horizontal layer over the macros, where it reaches no cell
# pin, so it keeps less of its tracks in reserve than the platform's 25%.
set_global_routing_layer_adjustment M6 0.20
