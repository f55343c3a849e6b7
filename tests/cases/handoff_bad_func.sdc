# ---------------------------------------------------------------------------
# handoff_bad_func.sdc  Constraints of handoff_case naming a missing register
# ---------------------------------------------------------------------------

# The input delay's reference pin is not in tests/cases/handoff_case.v, so the
# timing read-back must fail on it.
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 380 -clock clk -reference_pin [get_pins {missing_reg/CLK}] [get_ports a]
set_output_delay 380 -clock clk [get_ports y]
