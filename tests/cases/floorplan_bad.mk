# ---------------------------------------------------------------------------
# floorplan_bad.mk  Layout settings that break the layer plan
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
