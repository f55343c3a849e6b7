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
def   = "build/flow/results/asap7/benxi_epd/base/6_final.def"
gds   = "build/flow/results/asap7/benxi_epd/base/6_final.gds"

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

# The kit's abstract puts its M4 power stripes 24 nm from the signal pins, inside the
# end-of-line rule, so the layout uses a run-time copy with the stripes 96 nm in.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/lib/lef/fakeregfile_128x64.lef"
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

[[allow]]
what   = "constant_output"
names  = ["llr_tdata[54]", "llr_tdata[55]", "llr_tdata[56]", "llr_tdata[57]", "llr_tdata[58]",
          "llr_tdata[59]", "llr_tdata[60]", "llr_tdata[61]", "llr_tdata[62]", "llr_tdata[63]"]
reason = "reserved bits of the LLR beat, specified as 0 in the interface specification"

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Sign-off feeds each rail at the points on its M9 straps under the assumed bump pads.
# Feed points written by scripts/power_sources.py: 16 um pads, 50 um apart for each rail
[power]
mode = "func"
sources.VDD = [
    ["M9", 6.160, 21.151],
    ["M9", 6.160, 27.151],
    ["M9", 6.160, 33.151],
    ["M9", 6.160, 71.151],
    ["M9", 6.160, 77.151],
    ["M9", 6.160, 83.151],
    ["M9", 6.160, 121.151],
    ["M9", 6.160, 127.151],
    ["M9", 6.160, 133.151],
    ["M9", 56.160, 21.151],
    ["M9", 56.160, 27.151],
    ["M9", 56.160, 33.151],
    ["M9", 56.160, 71.151],
    ["M9", 56.160, 77.151],
    ["M9", 56.160, 83.151],
    ["M9", 56.160, 121.151],
    ["M9", 56.160, 127.151],
    ["M9", 56.160, 133.151],
    ["M9", 106.160, 21.151],
    ["M9", 106.160, 27.151],
    ["M9", 106.160, 33.151],
    ["M9", 106.160, 71.151],
    ["M9", 106.160, 77.151],
    ["M9", 106.160, 83.151],
    ["M9", 106.160, 121.151],
    ["M9", 106.160, 127.151],
    ["M9", 106.160, 133.151],
    ["M9", 156.160, 21.151],
    ["M9", 156.160, 27.151],
    ["M9", 156.160, 33.151],
    ["M9", 156.160, 71.151],
    ["M9", 156.160, 77.151],
    ["M9", 156.160, 83.151],
    ["M9", 156.160, 121.151],
    ["M9", 156.160, 127.151],
    ["M9", 156.160, 133.151],
    ["M9", 206.160, 21.151],
    ["M9", 206.160, 27.151],
    ["M9", 206.160, 33.151],
    ["M9", 206.160, 71.151],
    ["M9", 206.160, 77.151],
    ["M9", 206.160, 83.151],
    ["M9", 206.160, 121.151],
    ["M9", 206.160, 127.151],
    ["M9", 206.160, 133.151],
    ["M9", 256.160, 21.151],
    ["M9", 256.160, 27.151],
    ["M9", 256.160, 33.151],
    ["M9", 256.160, 71.151],
    ["M9", 256.160, 77.151],
    ["M9", 256.160, 83.151],
    ["M9", 256.160, 121.151],
    ["M9", 256.160, 127.151],
    ["M9", 256.160, 133.151],
]
sources.VSS = [
    ["M9", 43.660, 46.151],
    ["M9", 43.660, 52.151],
    ["M9", 43.660, 58.151],
    ["M9", 43.660, 96.151],
    ["M9", 43.660, 102.151],
    ["M9", 43.660, 108.151],
    ["M9", 43.660, 146.151],
    ["M9", 43.660, 152.151],
    ["M9", 43.660, 158.151],
    ["M9", 93.660, 46.151],
    ["M9", 93.660, 52.151],
    ["M9", 93.660, 58.151],
    ["M9", 93.660, 96.151],
    ["M9", 93.660, 102.151],
    ["M9", 93.660, 108.151],
    ["M9", 93.660, 146.151],
    ["M9", 93.660, 152.151],
    ["M9", 93.660, 158.151],
    ["M9", 143.660, 46.151],
    ["M9", 143.660, 52.151],
    ["M9", 143.660, 58.151],
    ["M9", 143.660, 96.151],
    ["M9", 143.660, 102.151],
    ["M9", 143.660, 108.151],
    ["M9", 143.660, 146.151],
    ["M9", 143.660, 152.151],
    ["M9", 143.660, 158.151],
    ["M9", 193.660, 46.151],
    ["M9", 193.660, 52.151],
    ["M9", 193.660, 58.151],
    ["M9", 193.660, 96.151],
    ["M9", 193.660, 102.151],
    ["M9", 193.660, 108.151],
    ["M9", 193.660, 146.151],
    ["M9", 193.660, 152.151],
    ["M9", 193.660, 158.151],
    ["M9", 243.660, 46.151],
    ["M9", 243.660, 52.151],
    ["M9", 243.660, 58.151],
    ["M9", 243.660, 96.151],
    ["M9", 243.660, 102.151],
    ["M9", 243.660, 108.151],
    ["M9", 243.660, 146.151],
    ["M9", 243.660, 152.151],
    ["M9", 243.660, 158.151],
]
