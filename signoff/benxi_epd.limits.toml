# Benxi-EPD sign-off limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports
[[timing.port]]
name = "gram_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, the slowest interval that any bench run prints, so that every burst size counts
[[goal]]
figure = "lane_cycles_per_subcarrier"
value = "bench_max_subcarrier_interval_cycles * bench_lanes"
max = 800

# Outline, frozen at RTL freeze: 264.222 x 166.860 um die from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44090
