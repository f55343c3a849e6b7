# ---------------------------------------------------------------------------
# benxi_epd_func.sdc  Functional mode constraints, in ps and fF
# ---------------------------------------------------------------------------

set clk_period      943
set ring_clk_period 8000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Mode
# Functional mode holds scan_en low, so every scan flop takes its D input
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram and fakeregfile Liberty is a typical view only, so their own arcs carry 10%.
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late  -cell_delay 1.10 $typical_macros

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

# Gram stream
set gram_inputs [get_ports {gram_tvalid gram_tdata[*] gram_tlast gram_tuser}]
set_input_delay  {*}$clk_outside -max 380 $gram_inputs
set_input_delay  {*}$clk_outside -min 0   $gram_inputs
set_output_delay {*}$clk_outside -max 380 [get_ports gram_tready]
set_output_delay {*}$clk_outside -min 0   [get_ports gram_tready]

# LLR stream
set llr_outputs [get_ports {llr_tvalid llr_tdata[*] llr_tlast llr_tuser[*]}]
set_input_delay  {*}$clk_outside -max 470 [get_ports llr_tready]
set_input_delay  {*}$clk_outside -min 0   [get_ports llr_tready]
set_output_delay {*}$clk_outside -max 470 $llr_outputs
set_output_delay {*}$clk_outside -min 0   $llr_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay  {*}$ring_clk_outside -max 3200 $ring_inputs
set_input_delay  {*}$ring_clk_outside -min 0    $ring_inputs
set_output_delay {*}$ring_clk_outside -max 3200 $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0    $ring_outputs

# Scan, chains 0 to 7 on clk and chain 8 on ring_clk
set clk_scan_delay      [expr {0.30 * $clk_period}]
set ring_clk_scan_delay [expr {0.30 * $ring_clk_period}]
set clk_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_outside      -max $clk_scan_delay      $clk_scan_inputs
set_input_delay  {*}$clk_outside      -min 0                    $clk_scan_inputs
set_output_delay {*}$clk_outside      -max $clk_scan_delay      $clk_scan_outputs
set_output_delay {*}$clk_outside      -min 0                    $clk_scan_outputs
set_input_delay  {*}$ring_clk_outside -max $ring_clk_scan_delay [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clk_outside -min 0                    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clk_outside -max $ring_clk_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clk_outside -min 0                    [get_ports {scan_out[8]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n is asynchronous and feeds only the first stage of its two-flop synchronizer,
# so it has no clock to be timed against. Bound its wire to one clk period instead.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer absorbs any arrival time, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and feeds only its two-flop synchronizer in the ring_clk
# domain. Bound its wire to one clk period, well inside a ring_clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n]
# The synchronizer absorbs any arrival time, so there is no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Configuration crossing
# ---------------------------------------------------------------------------

# Ring to clk: the request passes a two-flop synchronizer and the configuration register
# is stable from request to acknowledge. One clk period bounds both, so the data settles
# before the synchronized request can sample it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake holds the data across the capture edge, so hold does not apply.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Clk to ring: the acknowledge and the configuration request level pass two-flop
# synchronizers. One ring_clk period bounds them.
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Synchronized levels that change once per handshake phase have no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
