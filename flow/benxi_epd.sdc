# ---------------------------------------------------------------------------
# benxi_epd.sdc  Layout constraints: functional mode with scan_en free
# ---------------------------------------------------------------------------

source constraints/benxi_epd_func.sdc

# Mode
# The layout leaves scan_en free so that shift paths get hold repair too;
# the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
