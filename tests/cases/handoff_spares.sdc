# ---------------------------------------------------------------------------
# handoff_spares.sdc  Constraints of handoff_spares
# ---------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_input_delay 380 -clock clk [get_ports a]
set_output_delay 380 -clock clk [get_ports y]
