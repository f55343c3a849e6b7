# ---------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to M9 straps
# ---------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps              layer     width           spacing           pitch          offset
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072  -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096  -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156  -pitch 5.40  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.200  -pitch 6.00  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.200  -pitch 6.00  -offset 1.000

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# Each macro draws 3 to 11 mA through its M4 supply pins, so M5, M6 and M7
# straps over it run at half the core pitch, and every crossing down from M8
# carries a via array.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.600
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.062 -pitch 2.70 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.806 -pitch 2.70 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
