# ---------------------------------------------------------------------------
# benxi_epd.toml  Sign-off configuration of the detector slice
# ---------------------------------------------------------------------------

include = "signoff/benxi_epd.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/benxi_epd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/benxi_epd_shift.sdc"]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/synth/benxi_epd.v"
def   = "build/flow/results/asap7/benxi_epd/eco/6_final.def"
gds   = "build/flow/results/asap7/benxi_epd/eco/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's models of these macros are missing or have other ports.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift mode the synchronizer's second stage takes the scan input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.wanted"]
reason = "four-phase configuration handshake, request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.send_data"]
reason = "configuration word, stable from request to acknowledge, taken on the synchronized request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# Bit 54 carries the clip marker, so only 63:55 stay constant
[[allow]]
what   = "constant_output"
names  = ["llr_tdata[55]", "llr_tdata[56]", "llr_tdata[57]", "llr_tdata[58]", "llr_tdata[59]",
          "llr_tdata[60]", "llr_tdata[61]", "llr_tdata[62]", "llr_tdata[63]"]
reason = "reserved bits of the LLR beat, specified as 0 in the interface specification"

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Sign-off's reading of the RTL names the flip-flop of stage3_weight[0][15] by
# its alias a1_operand[129], the operand bit that copies it, and synthesis
# keeps the register's own name, so the two pair with no register of the
# other side. What it feeds, twelve bits of the stage-4 sums, rests on the
# random runs.
[[retimed]]
registers = ["u_moment.a1_operand[129]"]
reason    = "the RTL reading names this flip-flop by the alias of stage3_weight[0][15], which synthesis keeps"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The bench must fail on release 1.1's Q6.1 rounding
[[fault]]
patch = "tests/cases/llr_released_rounding.patch"
fails = "bench"

# A negative tie rounded away from zero, which only the numeric run's half-step subcarrier meets
[[fault]]
patch = "tests/cases/llr_negative_tie_rounding.patch"
fails = "bench"

# The clip marker never set, as release 2.0 writes bit 54
[[fault]]
patch = "tests/cases/llr_clip_dropped.patch"
fails = "bench"

# The clip marker set at a rounded magnitude of 127 as well as above
[[fault]]
patch = "tests/cases/llr_clip_at_127.patch"
fails = "bench"

# Mutant 27, a staging entry of lane 1 released on the other entry's word,
# which stretches the subcarrier interval alone
[[fault]]
patch = "tests/cases/mutants/027.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Release 3.0 targets
# ---------------------------------------------------------------------------

# Standard-cell power in the locked workload window at most 85% of release
# 2.1's (51.46 mW there), macro power reported beside it and not counted
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 43.7

# Room kept for a later metal-only fix on the spare cells, as in release 2.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Sign-off feeds each rail at the points on its M9 straps under the assumed bump pads.
# Feed points written by scripts/power_sources.py: 16 um pads, 50 um apart for each rail, points every 2 um on the M9 straps under each pad
[power]
mode = "func"
# VDD: array offset 49 17 um, 15 pads, farthest macro 53.3 um from a pad
sources.VDD = [
    ["M9", 51.160, 10.000],
    ["M9", 51.160, 12.000],
    ["M9", 51.160, 14.000],
    ["M9", 51.160, 16.000],
    ["M9", 51.160, 18.000],
    ["M9", 51.160, 20.000],
    ["M9", 51.160, 22.000],
    ["M9", 51.160, 24.000],
    ["M9", 45.160, 10.000],
    ["M9", 45.160, 12.000],
    ["M9", 45.160, 14.000],
    ["M9", 45.160, 16.000],
    ["M9", 45.160, 18.000],
    ["M9", 45.160, 20.000],
    ["M9", 45.160, 22.000],
    ["M9", 45.160, 24.000],
    ["M9", 51.160, 60.000],
    ["M9", 51.160, 62.000],
    ["M9", 51.160, 64.000],
    ["M9", 51.160, 66.000],
    ["M9", 51.160, 68.000],
    ["M9", 51.160, 70.000],
    ["M9", 51.160, 72.000],
    ["M9", 51.160, 74.000],
    ["M9", 45.160, 60.000],
    ["M9", 45.160, 62.000],
    ["M9", 45.160, 64.000],
    ["M9", 45.160, 66.000],
    ["M9", 45.160, 68.000],
    ["M9", 45.160, 70.000],
    ["M9", 45.160, 72.000],
    ["M9", 45.160, 74.000],
    ["M9", 51.160, 110.000],
    ["M9", 51.160, 112.000],
    ["M9", 51.160, 114.000],
    ["M9", 51.160, 116.000],
    ["M9", 51.160, 118.000],
    ["M9", 51.160, 120.000],
    ["M9", 51.160, 122.000],
    ["M9", 51.160, 124.000],
    ["M9", 45.160, 110.000],
    ["M9", 45.160, 112.000],
    ["M9", 45.160, 114.000],
    ["M9", 45.160, 116.000],
    ["M9", 45.160, 118.000],
    ["M9", 45.160, 120.000],
    ["M9", 45.160, 122.000],
    ["M9", 45.160, 124.000],
    ["M9", 105.160, 10.000],
    ["M9", 105.160, 12.000],
    ["M9", 105.160, 14.000],
    ["M9", 105.160, 16.000],
    ["M9", 105.160, 18.000],
    ["M9", 105.160, 20.000],
    ["M9", 105.160, 22.000],
    ["M9", 105.160, 24.000],
    ["M9", 99.160, 10.000],
    ["M9", 99.160, 12.000],
    ["M9", 99.160, 14.000],
    ["M9", 99.160, 16.000],
    ["M9", 99.160, 18.000],
    ["M9", 99.160, 20.000],
    ["M9", 99.160, 22.000],
    ["M9", 99.160, 24.000],
    ["M9", 93.160, 10.000],
    ["M9", 93.160, 12.000],
    ["M9", 93.160, 14.000],
    ["M9", 93.160, 16.000],
    ["M9", 93.160, 18.000],
    ["M9", 93.160, 20.000],
    ["M9", 93.160, 22.000],
    ["M9", 93.160, 24.000],
    ["M9", 105.160, 60.000],
    ["M9", 105.160, 62.000],
    ["M9", 105.160, 64.000],
    ["M9", 105.160, 66.000],
    ["M9", 105.160, 68.000],
    ["M9", 105.160, 70.000],
    ["M9", 105.160, 72.000],
    ["M9", 105.160, 74.000],
    ["M9", 99.160, 60.000],
    ["M9", 99.160, 62.000],
    ["M9", 99.160, 64.000],
    ["M9", 99.160, 66.000],
    ["M9", 99.160, 68.000],
    ["M9", 99.160, 70.000],
    ["M9", 99.160, 72.000],
    ["M9", 99.160, 74.000],
    ["M9", 93.160, 60.000],
    ["M9", 93.160, 62.000],
    ["M9", 93.160, 64.000],
    ["M9", 93.160, 66.000],
    ["M9", 93.160, 68.000],
    ["M9", 93.160, 70.000],
    ["M9", 93.160, 72.000],
    ["M9", 93.160, 74.000],
    ["M9", 105.160, 110.000],
    ["M9", 105.160, 112.000],
    ["M9", 105.160, 114.000],
    ["M9", 105.160, 116.000],
    ["M9", 105.160, 118.000],
    ["M9", 105.160, 120.000],
    ["M9", 105.160, 122.000],
    ["M9", 105.160, 124.000],
    ["M9", 99.160, 110.000],
    ["M9", 99.160, 112.000],
    ["M9", 99.160, 114.000],
    ["M9", 99.160, 116.000],
    ["M9", 99.160, 118.000],
    ["M9", 99.160, 120.000],
    ["M9", 99.160, 122.000],
    ["M9", 99.160, 124.000],
    ["M9", 93.160, 110.000],
    ["M9", 93.160, 112.000],
    ["M9", 93.160, 114.000],
    ["M9", 93.160, 116.000],
    ["M9", 93.160, 118.000],
    ["M9", 93.160, 120.000],
    ["M9", 93.160, 122.000],
    ["M9", 93.160, 124.000],
    ["M9", 153.160, 10.000],
    ["M9", 153.160, 12.000],
    ["M9", 153.160, 14.000],
    ["M9", 153.160, 16.000],
    ["M9", 153.160, 18.000],
    ["M9", 153.160, 20.000],
    ["M9", 153.160, 22.000],
    ["M9", 153.160, 24.000],
    ["M9", 147.160, 10.000],
    ["M9", 147.160, 12.000],
    ["M9", 147.160, 14.000],
    ["M9", 147.160, 16.000],
    ["M9", 147.160, 18.000],
    ["M9", 147.160, 20.000],
    ["M9", 147.160, 22.000],
    ["M9", 147.160, 24.000],
    ["M9", 153.160, 60.000],
    ["M9", 153.160, 62.000],
    ["M9", 153.160, 64.000],
    ["M9", 153.160, 66.000],
    ["M9", 153.160, 68.000],
    ["M9", 153.160, 70.000],
    ["M9", 153.160, 72.000],
    ["M9", 153.160, 74.000],
    ["M9", 147.160, 60.000],
    ["M9", 147.160, 62.000],
    ["M9", 147.160, 64.000],
    ["M9", 147.160, 66.000],
    ["M9", 147.160, 68.000],
    ["M9", 147.160, 70.000],
    ["M9", 147.160, 72.000],
    ["M9", 147.160, 74.000],
    ["M9", 153.160, 110.000],
    ["M9", 153.160, 112.000],
    ["M9", 153.160, 114.000],
    ["M9", 153.160, 116.000],
    ["M9", 153.160, 118.000],
    ["M9", 153.160, 120.000],
    ["M9", 153.160, 122.000],
    ["M9", 153.160, 124.000],
    ["M9", 147.160, 110.000],
    ["M9", 147.160, 112.000],
    ["M9", 147.160, 114.000],
    ["M9", 147.160, 116.000],
    ["M9", 147.160, 118.000],
    ["M9", 147.160, 120.000],
    ["M9", 147.160, 122.000],
    ["M9", 147.160, 124.000],
    ["M9", 201.160, 10.000],
    ["M9", 201.160, 12.000],
    ["M9", 201.160, 14.000],
    ["M9", 201.160, 16.000],
    ["M9", 201.160, 18.000],
    ["M9", 201.160, 20.000],
    ["M9", 201.160, 22.000],
    ["M9", 201.160, 24.000],
    ["M9", 195.160, 10.000],
    ["M9", 195.160, 12.000],
    ["M9", 195.160, 14.000],
    ["M9", 195.160, 16.000],
    ["M9", 195.160, 18.000],
    ["M9", 195.160, 20.000],
    ["M9", 195.160, 22.000],
    ["M9", 195.160, 24.000],
    ["M9", 201.160, 60.000],
    ["M9", 201.160, 62.000],
    ["M9", 201.160, 64.000],
    ["M9", 201.160, 66.000],
    ["M9", 201.160, 68.000],
    ["M9", 201.160, 70.000],
    ["M9", 201.160, 72.000],
    ["M9", 201.160, 74.000],
    ["M9", 195.160, 60.000],
    ["M9", 195.160, 62.000],
    ["M9", 195.160, 64.000],
    ["M9", 195.160, 66.000],
    ["M9", 195.160, 68.000],
    ["M9", 195.160, 70.000],
    ["M9", 195.160, 72.000],
    ["M9", 195.160, 74.000],
    ["M9", 201.160, 110.000],
    ["M9", 201.160, 112.000],
    ["M9", 201.160, 114.000],
    ["M9", 201.160, 116.000],
    ["M9", 201.160, 118.000],
    ["M9", 201.160, 120.000],
    ["M9", 201.160, 122.000],
    ["M9", 201.160, 124.000],
    ["M9", 195.160, 110.000],
    ["M9", 195.160, 112.000],
    ["M9", 195.160, 114.000],
    ["M9", 195.160, 116.000],
    ["M9", 195.160, 118.000],
    ["M9", 195.160, 120.000],
    ["M9", 195.160, 122.000],
    ["M9", 195.160, 124.000],
    ["M9", 255.160, 10.000],
    ["M9", 255.160, 12.000],
    ["M9", 255.160, 14.000],
    ["M9", 255.160, 16.000],
    ["M9", 255.160, 18.000],
    ["M9", 255.160, 20.000],
    ["M9", 255.160, 22.000],
    ["M9", 255.160, 24.000],
    ["M9", 249.160, 10.000],
    ["M9", 249.160, 12.000],
    ["M9", 249.160, 14.000],
    ["M9", 249.160, 16.000],
    ["M9", 249.160, 18.000],
    ["M9", 249.160, 20.000],
    ["M9", 249.160, 22.000],
    ["M9", 249.160, 24.000],
    ["M9", 243.160, 10.000],
    ["M9", 243.160, 12.000],
    ["M9", 243.160, 14.000],
    ["M9", 243.160, 16.000],
    ["M9", 243.160, 18.000],
    ["M9", 243.160, 20.000],
    ["M9", 243.160, 22.000],
    ["M9", 243.160, 24.000],
    ["M9", 255.160, 60.000],
    ["M9", 255.160, 62.000],
    ["M9", 255.160, 64.000],
    ["M9", 255.160, 66.000],
    ["M9", 255.160, 68.000],
    ["M9", 255.160, 70.000],
    ["M9", 255.160, 72.000],
    ["M9", 255.160, 74.000],
    ["M9", 249.160, 60.000],
    ["M9", 249.160, 62.000],
    ["M9", 249.160, 64.000],
    ["M9", 249.160, 66.000],
    ["M9", 249.160, 68.000],
    ["M9", 249.160, 70.000],
    ["M9", 249.160, 72.000],
    ["M9", 249.160, 74.000],
    ["M9", 243.160, 60.000],
    ["M9", 243.160, 62.000],
    ["M9", 243.160, 64.000],
    ["M9", 243.160, 66.000],
    ["M9", 243.160, 68.000],
    ["M9", 243.160, 70.000],
    ["M9", 243.160, 72.000],
    ["M9", 243.160, 74.000],
    ["M9", 255.160, 110.000],
    ["M9", 255.160, 112.000],
    ["M9", 255.160, 114.000],
    ["M9", 255.160, 116.000],
    ["M9", 255.160, 118.000],
    ["M9", 255.160, 120.000],
    ["M9", 255.160, 122.000],
    ["M9", 255.160, 124.000],
    ["M9", 249.160, 110.000],
    ["M9", 249.160, 112.000],
    ["M9", 249.160, 114.000],
    ["M9", 249.160, 116.000],
    ["M9", 249.160, 118.000],
    ["M9", 249.160, 120.000],
    ["M9", 249.160, 122.000],
    ["M9", 249.160, 124.000],
    ["M9", 243.160, 110.000],
    ["M9", 243.160, 112.000],
    ["M9", 243.160, 114.000],
    ["M9", 243.160, 116.000],
    ["M9", 243.160, 118.000],
    ["M9", 243.160, 120.000],
    ["M9", 243.160, 122.000],
    ["M9", 243.160, 124.000],
]
# VSS: array offset 24 42 um, 15 pads, farthest macro 53.3 um from a pad
sources.VSS = [
    ["M9", 54.160, 10.000],
    ["M9", 54.160, 12.000],
    ["M9", 54.160, 14.000],
    ["M9", 54.160, 16.000],
    ["M9", 54.160, 18.000],
    ["M9", 54.160, 20.000],
    ["M9", 54.160, 22.000],
    ["M9", 54.160, 24.000],
    ["M9", 48.160, 10.000],
    ["M9", 48.160, 12.000],
    ["M9", 48.160, 14.000],
    ["M9", 48.160, 16.000],
    ["M9", 48.160, 18.000],
    ["M9", 48.160, 20.000],
    ["M9", 48.160, 22.000],
    ["M9", 48.160, 24.000],
    ["M9", 42.160, 10.000],
    ["M9", 42.160, 12.000],
    ["M9", 42.160, 14.000],
    ["M9", 42.160, 16.000],
    ["M9", 42.160, 18.000],
    ["M9", 42.160, 20.000],
    ["M9", 42.160, 22.000],
    ["M9", 42.160, 24.000],
    ["M9", 54.160, 60.000],
    ["M9", 54.160, 62.000],
    ["M9", 54.160, 64.000],
    ["M9", 54.160, 66.000],
    ["M9", 54.160, 68.000],
    ["M9", 54.160, 70.000],
    ["M9", 54.160, 72.000],
    ["M9", 54.160, 74.000],
    ["M9", 48.160, 60.000],
    ["M9", 48.160, 62.000],
    ["M9", 48.160, 64.000],
    ["M9", 48.160, 66.000],
    ["M9", 48.160, 68.000],
    ["M9", 48.160, 70.000],
    ["M9", 48.160, 72.000],
    ["M9", 48.160, 74.000],
    ["M9", 42.160, 60.000],
    ["M9", 42.160, 62.000],
    ["M9", 42.160, 64.000],
    ["M9", 42.160, 66.000],
    ["M9", 42.160, 68.000],
    ["M9", 42.160, 70.000],
    ["M9", 42.160, 72.000],
    ["M9", 42.160, 74.000],
    ["M9", 54.160, 110.000],
    ["M9", 54.160, 112.000],
    ["M9", 54.160, 114.000],
    ["M9", 54.160, 116.000],
    ["M9", 54.160, 118.000],
    ["M9", 54.160, 120.000],
    ["M9", 54.160, 122.000],
    ["M9", 54.160, 124.000],
    ["M9", 48.160, 110.000],
    ["M9", 48.160, 112.000],
    ["M9", 48.160, 114.000],
    ["M9", 48.160, 116.000],
    ["M9", 48.160, 118.000],
    ["M9", 48.160, 120.000],
    ["M9", 48.160, 122.000],
    ["M9", 48.160, 124.000],
    ["M9", 42.160, 110.000],
    ["M9", 42.160, 112.000],
    ["M9", 42.160, 114.000],
    ["M9", 42.160, 116.000],
    ["M9", 42.160, 118.000],
    ["M9", 42.160, 120.000],
    ["M9", 42.160, 122.000],
    ["M9", 42.160, 124.000],
    ["M9", 102.160, 10.000],
    ["M9", 102.160, 12.000],
    ["M9", 102.160, 14.000],
    ["M9", 102.160, 16.000],
    ["M9", 102.160, 18.000],
    ["M9", 102.160, 20.000],
    ["M9", 102.160, 22.000],
    ["M9", 102.160, 24.000],
    ["M9", 96.160, 10.000],
    ["M9", 96.160, 12.000],
    ["M9", 96.160, 14.000],
    ["M9", 96.160, 16.000],
    ["M9", 96.160, 18.000],
    ["M9", 96.160, 20.000],
    ["M9", 96.160, 22.000],
    ["M9", 96.160, 24.000],
    ["M9", 102.160, 60.000],
    ["M9", 102.160, 62.000],
    ["M9", 102.160, 64.000],
    ["M9", 102.160, 66.000],
    ["M9", 102.160, 68.000],
    ["M9", 102.160, 70.000],
    ["M9", 102.160, 72.000],
    ["M9", 102.160, 74.000],
    ["M9", 96.160, 60.000],
    ["M9", 96.160, 62.000],
    ["M9", 96.160, 64.000],
    ["M9", 96.160, 66.000],
    ["M9", 96.160, 68.000],
    ["M9", 96.160, 70.000],
    ["M9", 96.160, 72.000],
    ["M9", 96.160, 74.000],
    ["M9", 102.160, 110.000],
    ["M9", 102.160, 112.000],
    ["M9", 102.160, 114.000],
    ["M9", 102.160, 116.000],
    ["M9", 102.160, 118.000],
    ["M9", 102.160, 120.000],
    ["M9", 102.160, 122.000],
    ["M9", 102.160, 124.000],
    ["M9", 96.160, 110.000],
    ["M9", 96.160, 112.000],
    ["M9", 96.160, 114.000],
    ["M9", 96.160, 116.000],
    ["M9", 96.160, 118.000],
    ["M9", 96.160, 120.000],
    ["M9", 96.160, 122.000],
    ["M9", 96.160, 124.000],
    ["M9", 150.160, 10.000],
    ["M9", 150.160, 12.000],
    ["M9", 150.160, 14.000],
    ["M9", 150.160, 16.000],
    ["M9", 150.160, 18.000],
    ["M9", 150.160, 20.000],
    ["M9", 150.160, 22.000],
    ["M9", 150.160, 24.000],
    ["M9", 144.160, 10.000],
    ["M9", 144.160, 12.000],
    ["M9", 144.160, 14.000],
    ["M9", 144.160, 16.000],
    ["M9", 144.160, 18.000],
    ["M9", 144.160, 20.000],
    ["M9", 144.160, 22.000],
    ["M9", 144.160, 24.000],
    ["M9", 150.160, 60.000],
    ["M9", 150.160, 62.000],
    ["M9", 150.160, 64.000],
    ["M9", 150.160, 66.000],
    ["M9", 150.160, 68.000],
    ["M9", 150.160, 70.000],
    ["M9", 150.160, 72.000],
    ["M9", 150.160, 74.000],
    ["M9", 144.160, 60.000],
    ["M9", 144.160, 62.000],
    ["M9", 144.160, 64.000],
    ["M9", 144.160, 66.000],
    ["M9", 144.160, 68.000],
    ["M9", 144.160, 70.000],
    ["M9", 144.160, 72.000],
    ["M9", 144.160, 74.000],
    ["M9", 150.160, 110.000],
    ["M9", 150.160, 112.000],
    ["M9", 150.160, 114.000],
    ["M9", 150.160, 116.000],
    ["M9", 150.160, 118.000],
    ["M9", 150.160, 120.000],
    ["M9", 150.160, 122.000],
    ["M9", 150.160, 124.000],
    ["M9", 144.160, 110.000],
    ["M9", 144.160, 112.000],
    ["M9", 144.160, 114.000],
    ["M9", 144.160, 116.000],
    ["M9", 144.160, 118.000],
    ["M9", 144.160, 120.000],
    ["M9", 144.160, 122.000],
    ["M9", 144.160, 124.000],
    ["M9", 204.160, 10.000],
    ["M9", 204.160, 12.000],
    ["M9", 204.160, 14.000],
    ["M9", 204.160, 16.000],
    ["M9", 204.160, 18.000],
    ["M9", 204.160, 20.000],
    ["M9", 204.160, 22.000],
    ["M9", 204.160, 24.000],
    ["M9", 198.160, 10.000],
    ["M9", 198.160, 12.000],
    ["M9", 198.160, 14.000],
    ["M9", 198.160, 16.000],
    ["M9", 198.160, 18.000],
    ["M9", 198.160, 20.000],
    ["M9", 198.160, 22.000],
    ["M9", 198.160, 24.000],
    ["M9", 192.160, 10.000],
    ["M9", 192.160, 12.000],
    ["M9", 192.160, 14.000],
    ["M9", 192.160, 16.000],
    ["M9", 192.160, 18.000],
    ["M9", 192.160, 20.000],
    ["M9", 192.160, 22.000],
    ["M9", 192.160, 24.000],
    ["M9", 204.160, 60.000],
    ["M9", 204.160, 62.000],
    ["M9", 204.160, 64.000],
    ["M9", 204.160, 66.000],
    ["M9", 204.160, 68.000],
    ["M9", 204.160, 70.000],
    ["M9", 204.160, 72.000],
    ["M9", 204.160, 74.000],
    ["M9", 198.160, 60.000],
    ["M9", 198.160, 62.000],
    ["M9", 198.160, 64.000],
    ["M9", 198.160, 66.000],
    ["M9", 198.160, 68.000],
    ["M9", 198.160, 70.000],
    ["M9", 198.160, 72.000],
    ["M9", 198.160, 74.000],
    ["M9", 192.160, 60.000],
    ["M9", 192.160, 62.000],
    ["M9", 192.160, 64.000],
    ["M9", 192.160, 66.000],
    ["M9", 192.160, 68.000],
    ["M9", 192.160, 70.000],
    ["M9", 192.160, 72.000],
    ["M9", 192.160, 74.000],
    ["M9", 204.160, 110.000],
    ["M9", 204.160, 112.000],
    ["M9", 204.160, 114.000],
    ["M9", 204.160, 116.000],
    ["M9", 204.160, 118.000],
    ["M9", 204.160, 120.000],
    ["M9", 204.160, 122.000],
    ["M9", 204.160, 124.000],
    ["M9", 198.160, 110.000],
    ["M9", 198.160, 112.000],
    ["M9", 198.160, 114.000],
    ["M9", 198.160, 116.000],
    ["M9", 198.160, 118.000],
    ["M9", 198.160, 120.000],
    ["M9", 198.160, 122.000],
    ["M9", 198.160, 124.000],
    ["M9", 192.160, 110.000],
    ["M9", 192.160, 112.000],
    ["M9", 192.160, 114.000],
    ["M9", 192.160, 116.000],
    ["M9", 192.160, 118.000],
    ["M9", 192.160, 120.000],
    ["M9", 192.160, 122.000],
    ["M9", 192.160, 124.000],
    ["M9", 252.160, 10.000],
    ["M9", 252.160, 12.000],
    ["M9", 252.160, 14.000],
    ["M9", 252.160, 16.000],
    ["M9", 252.160, 18.000],
    ["M9", 252.160, 20.000],
    ["M9", 252.160, 22.000],
    ["M9", 252.160, 24.000],
    ["M9", 246.160, 10.000],
    ["M9", 246.160, 12.000],
    ["M9", 246.160, 14.000],
    ["M9", 246.160, 16.000],
    ["M9", 246.160, 18.000],
    ["M9", 246.160, 20.000],
    ["M9", 246.160, 22.000],
    ["M9", 246.160, 24.000],
    ["M9", 252.160, 60.000],
    ["M9", 252.160, 62.000],
    ["M9", 252.160, 64.000],
    ["M9", 252.160, 66.000],
    ["M9", 252.160, 68.000],
    ["M9", 252.160, 70.000],
    ["M9", 252.160, 72.000],
    ["M9", 252.160, 74.000],
    ["M9", 246.160, 60.000],
    ["M9", 246.160, 62.000],
    ["M9", 246.160, 64.000],
    ["M9", 246.160, 66.000],
    ["M9", 246.160, 68.000],
    ["M9", 246.160, 70.000],
    ["M9", 246.160, 72.000],
    ["M9", 246.160, 74.000],
    ["M9", 252.160, 110.000],
    ["M9", 252.160, 112.000],
    ["M9", 252.160, 114.000],
    ["M9", 252.160, 116.000],
    ["M9", 252.160, 118.000],
    ["M9", 252.160, 120.000],
    ["M9", 252.160, 122.000],
    ["M9", 252.160, 124.000],
    ["M9", 246.160, 110.000],
    ["M9", 246.160, 112.000],
    ["M9", 246.160, 114.000],
    ["M9", 246.160, 116.000],
    ["M9", 246.160, 118.000],
    ["M9", 246.160, 120.000],
    ["M9", 246.160, 122.000],
    ["M9", 246.160, 124.000],
]
