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
# Feed points written by scripts/power_sources.py: 16 um pads, 50 um apart for each rail, points every 2 um on the M9 straps under each pad
[power]
mode = "func"
# VDD: array offset 49 18 um, 15 pads, farthest macro 53.0 um from a pad
sources.VDD = [
    ["M9", 51.160, 11.000],
    ["M9", 51.160, 13.000],
    ["M9", 51.160, 15.000],
    ["M9", 51.160, 17.000],
    ["M9", 51.160, 19.000],
    ["M9", 51.160, 21.000],
    ["M9", 51.160, 23.000],
    ["M9", 51.160, 25.000],
    ["M9", 45.160, 11.000],
    ["M9", 45.160, 13.000],
    ["M9", 45.160, 15.000],
    ["M9", 45.160, 17.000],
    ["M9", 45.160, 19.000],
    ["M9", 45.160, 21.000],
    ["M9", 45.160, 23.000],
    ["M9", 45.160, 25.000],
    ["M9", 51.160, 61.000],
    ["M9", 51.160, 63.000],
    ["M9", 51.160, 65.000],
    ["M9", 51.160, 67.000],
    ["M9", 51.160, 69.000],
    ["M9", 51.160, 71.000],
    ["M9", 51.160, 73.000],
    ["M9", 51.160, 75.000],
    ["M9", 45.160, 61.000],
    ["M9", 45.160, 63.000],
    ["M9", 45.160, 65.000],
    ["M9", 45.160, 67.000],
    ["M9", 45.160, 69.000],
    ["M9", 45.160, 71.000],
    ["M9", 45.160, 73.000],
    ["M9", 45.160, 75.000],
    ["M9", 51.160, 111.000],
    ["M9", 51.160, 113.000],
    ["M9", 51.160, 115.000],
    ["M9", 51.160, 117.000],
    ["M9", 51.160, 119.000],
    ["M9", 51.160, 121.000],
    ["M9", 51.160, 123.000],
    ["M9", 51.160, 125.000],
    ["M9", 45.160, 111.000],
    ["M9", 45.160, 113.000],
    ["M9", 45.160, 115.000],
    ["M9", 45.160, 117.000],
    ["M9", 45.160, 119.000],
    ["M9", 45.160, 121.000],
    ["M9", 45.160, 123.000],
    ["M9", 45.160, 125.000],
    ["M9", 105.160, 11.000],
    ["M9", 105.160, 13.000],
    ["M9", 105.160, 15.000],
    ["M9", 105.160, 17.000],
    ["M9", 105.160, 19.000],
    ["M9", 105.160, 21.000],
    ["M9", 105.160, 23.000],
    ["M9", 105.160, 25.000],
    ["M9", 99.160, 11.000],
    ["M9", 99.160, 13.000],
    ["M9", 99.160, 15.000],
    ["M9", 99.160, 17.000],
    ["M9", 99.160, 19.000],
    ["M9", 99.160, 21.000],
    ["M9", 99.160, 23.000],
    ["M9", 99.160, 25.000],
    ["M9", 93.160, 11.000],
    ["M9", 93.160, 13.000],
    ["M9", 93.160, 15.000],
    ["M9", 93.160, 17.000],
    ["M9", 93.160, 19.000],
    ["M9", 93.160, 21.000],
    ["M9", 93.160, 23.000],
    ["M9", 93.160, 25.000],
    ["M9", 105.160, 61.000],
    ["M9", 105.160, 63.000],
    ["M9", 105.160, 65.000],
    ["M9", 105.160, 67.000],
    ["M9", 105.160, 69.000],
    ["M9", 105.160, 71.000],
    ["M9", 105.160, 73.000],
    ["M9", 105.160, 75.000],
    ["M9", 99.160, 61.000],
    ["M9", 99.160, 63.000],
    ["M9", 99.160, 65.000],
    ["M9", 99.160, 67.000],
    ["M9", 99.160, 69.000],
    ["M9", 99.160, 71.000],
    ["M9", 99.160, 73.000],
    ["M9", 99.160, 75.000],
    ["M9", 93.160, 61.000],
    ["M9", 93.160, 63.000],
    ["M9", 93.160, 65.000],
    ["M9", 93.160, 67.000],
    ["M9", 93.160, 69.000],
    ["M9", 93.160, 71.000],
    ["M9", 93.160, 73.000],
    ["M9", 93.160, 75.000],
    ["M9", 105.160, 111.000],
    ["M9", 105.160, 113.000],
    ["M9", 105.160, 115.000],
    ["M9", 105.160, 117.000],
    ["M9", 105.160, 119.000],
    ["M9", 105.160, 121.000],
    ["M9", 105.160, 123.000],
    ["M9", 105.160, 125.000],
    ["M9", 99.160, 111.000],
    ["M9", 99.160, 113.000],
    ["M9", 99.160, 115.000],
    ["M9", 99.160, 117.000],
    ["M9", 99.160, 119.000],
    ["M9", 99.160, 121.000],
    ["M9", 99.160, 123.000],
    ["M9", 99.160, 125.000],
    ["M9", 93.160, 111.000],
    ["M9", 93.160, 113.000],
    ["M9", 93.160, 115.000],
    ["M9", 93.160, 117.000],
    ["M9", 93.160, 119.000],
    ["M9", 93.160, 121.000],
    ["M9", 93.160, 123.000],
    ["M9", 93.160, 125.000],
    ["M9", 153.160, 11.000],
    ["M9", 153.160, 13.000],
    ["M9", 153.160, 15.000],
    ["M9", 153.160, 17.000],
    ["M9", 153.160, 19.000],
    ["M9", 153.160, 21.000],
    ["M9", 153.160, 23.000],
    ["M9", 153.160, 25.000],
    ["M9", 147.160, 11.000],
    ["M9", 147.160, 13.000],
    ["M9", 147.160, 15.000],
    ["M9", 147.160, 17.000],
    ["M9", 147.160, 19.000],
    ["M9", 147.160, 21.000],
    ["M9", 147.160, 23.000],
    ["M9", 147.160, 25.000],
    ["M9", 153.160, 61.000],
    ["M9", 153.160, 63.000],
    ["M9", 153.160, 65.000],
    ["M9", 153.160, 67.000],
    ["M9", 153.160, 69.000],
    ["M9", 153.160, 71.000],
    ["M9", 153.160, 73.000],
    ["M9", 153.160, 75.000],
    ["M9", 147.160, 61.000],
    ["M9", 147.160, 63.000],
    ["M9", 147.160, 65.000],
    ["M9", 147.160, 67.000],
    ["M9", 147.160, 69.000],
    ["M9", 147.160, 71.000],
    ["M9", 147.160, 73.000],
    ["M9", 147.160, 75.000],
    ["M9", 153.160, 111.000],
    ["M9", 153.160, 113.000],
    ["M9", 153.160, 115.000],
    ["M9", 153.160, 117.000],
    ["M9", 153.160, 119.000],
    ["M9", 153.160, 121.000],
    ["M9", 153.160, 123.000],
    ["M9", 153.160, 125.000],
    ["M9", 147.160, 111.000],
    ["M9", 147.160, 113.000],
    ["M9", 147.160, 115.000],
    ["M9", 147.160, 117.000],
    ["M9", 147.160, 119.000],
    ["M9", 147.160, 121.000],
    ["M9", 147.160, 123.000],
    ["M9", 147.160, 125.000],
    ["M9", 201.160, 11.000],
    ["M9", 201.160, 13.000],
    ["M9", 201.160, 15.000],
    ["M9", 201.160, 17.000],
    ["M9", 201.160, 19.000],
    ["M9", 201.160, 21.000],
    ["M9", 201.160, 23.000],
    ["M9", 201.160, 25.000],
    ["M9", 195.160, 11.000],
    ["M9", 195.160, 13.000],
    ["M9", 195.160, 15.000],
    ["M9", 195.160, 17.000],
    ["M9", 195.160, 19.000],
    ["M9", 195.160, 21.000],
    ["M9", 195.160, 23.000],
    ["M9", 195.160, 25.000],
    ["M9", 201.160, 61.000],
    ["M9", 201.160, 63.000],
    ["M9", 201.160, 65.000],
    ["M9", 201.160, 67.000],
    ["M9", 201.160, 69.000],
    ["M9", 201.160, 71.000],
    ["M9", 201.160, 73.000],
    ["M9", 201.160, 75.000],
    ["M9", 195.160, 61.000],
    ["M9", 195.160, 63.000],
    ["M9", 195.160, 65.000],
    ["M9", 195.160, 67.000],
    ["M9", 195.160, 69.000],
    ["M9", 195.160, 71.000],
    ["M9", 195.160, 73.000],
    ["M9", 195.160, 75.000],
    ["M9", 201.160, 111.000],
    ["M9", 201.160, 113.000],
    ["M9", 201.160, 115.000],
    ["M9", 201.160, 117.000],
    ["M9", 201.160, 119.000],
    ["M9", 201.160, 121.000],
    ["M9", 201.160, 123.000],
    ["M9", 201.160, 125.000],
    ["M9", 195.160, 111.000],
    ["M9", 195.160, 113.000],
    ["M9", 195.160, 115.000],
    ["M9", 195.160, 117.000],
    ["M9", 195.160, 119.000],
    ["M9", 195.160, 121.000],
    ["M9", 195.160, 123.000],
    ["M9", 195.160, 125.000],
    ["M9", 255.160, 11.000],
    ["M9", 255.160, 13.000],
    ["M9", 255.160, 15.000],
    ["M9", 255.160, 17.000],
    ["M9", 255.160, 19.000],
    ["M9", 255.160, 21.000],
    ["M9", 255.160, 23.000],
    ["M9", 255.160, 25.000],
    ["M9", 249.160, 11.000],
    ["M9", 249.160, 13.000],
    ["M9", 249.160, 15.000],
    ["M9", 249.160, 17.000],
    ["M9", 249.160, 19.000],
    ["M9", 249.160, 21.000],
    ["M9", 249.160, 23.000],
    ["M9", 249.160, 25.000],
    ["M9", 243.160, 11.000],
    ["M9", 243.160, 13.000],
    ["M9", 243.160, 15.000],
    ["M9", 243.160, 17.000],
    ["M9", 243.160, 19.000],
    ["M9", 243.160, 21.000],
    ["M9", 243.160, 23.000],
    ["M9", 243.160, 25.000],
    ["M9", 255.160, 61.000],
    ["M9", 255.160, 63.000],
    ["M9", 255.160, 65.000],
    ["M9", 255.160, 67.000],
    ["M9", 255.160, 69.000],
    ["M9", 255.160, 71.000],
    ["M9", 255.160, 73.000],
    ["M9", 255.160, 75.000],
    ["M9", 249.160, 61.000],
    ["M9", 249.160, 63.000],
    ["M9", 249.160, 65.000],
    ["M9", 249.160, 67.000],
    ["M9", 249.160, 69.000],
    ["M9", 249.160, 71.000],
    ["M9", 249.160, 73.000],
    ["M9", 249.160, 75.000],
    ["M9", 243.160, 61.000],
    ["M9", 243.160, 63.000],
    ["M9", 243.160, 65.000],
    ["M9", 243.160, 67.000],
    ["M9", 243.160, 69.000],
    ["M9", 243.160, 71.000],
    ["M9", 243.160, 73.000],
    ["M9", 243.160, 75.000],
    ["M9", 255.160, 111.000],
    ["M9", 255.160, 113.000],
    ["M9", 255.160, 115.000],
    ["M9", 255.160, 117.000],
    ["M9", 255.160, 119.000],
    ["M9", 255.160, 121.000],
    ["M9", 255.160, 123.000],
    ["M9", 255.160, 125.000],
    ["M9", 249.160, 111.000],
    ["M9", 249.160, 113.000],
    ["M9", 249.160, 115.000],
    ["M9", 249.160, 117.000],
    ["M9", 249.160, 119.000],
    ["M9", 249.160, 121.000],
    ["M9", 249.160, 123.000],
    ["M9", 249.160, 125.000],
    ["M9", 243.160, 111.000],
    ["M9", 243.160, 113.000],
    ["M9", 243.160, 115.000],
    ["M9", 243.160, 117.000],
    ["M9", 243.160, 119.000],
    ["M9", 243.160, 121.000],
    ["M9", 243.160, 123.000],
    ["M9", 243.160, 125.000],
]
# VSS: array offset 24 43 um, 15 pads, farthest macro 53.0 um from a pad
sources.VSS = [
    ["M9", 54.160, 11.000],
    ["M9", 54.160, 13.000],
    ["M9", 54.160, 15.000],
    ["M9", 54.160, 17.000],
    ["M9", 54.160, 19.000],
    ["M9", 54.160, 21.000],
    ["M9", 54.160, 23.000],
    ["M9", 54.160, 25.000],
    ["M9", 48.160, 11.000],
    ["M9", 48.160, 13.000],
    ["M9", 48.160, 15.000],
    ["M9", 48.160, 17.000],
    ["M9", 48.160, 19.000],
    ["M9", 48.160, 21.000],
    ["M9", 48.160, 23.000],
    ["M9", 48.160, 25.000],
    ["M9", 42.160, 11.000],
    ["M9", 42.160, 13.000],
    ["M9", 42.160, 15.000],
    ["M9", 42.160, 17.000],
    ["M9", 42.160, 19.000],
    ["M9", 42.160, 21.000],
    ["M9", 42.160, 23.000],
    ["M9", 42.160, 25.000],
    ["M9", 54.160, 61.000],
    ["M9", 54.160, 63.000],
    ["M9", 54.160, 65.000],
    ["M9", 54.160, 67.000],
    ["M9", 54.160, 69.000],
    ["M9", 54.160, 71.000],
    ["M9", 54.160, 73.000],
    ["M9", 54.160, 75.000],
    ["M9", 48.160, 61.000],
    ["M9", 48.160, 63.000],
    ["M9", 48.160, 65.000],
    ["M9", 48.160, 67.000],
    ["M9", 48.160, 69.000],
    ["M9", 48.160, 71.000],
    ["M9", 48.160, 73.000],
    ["M9", 48.160, 75.000],
    ["M9", 42.160, 61.000],
    ["M9", 42.160, 63.000],
    ["M9", 42.160, 65.000],
    ["M9", 42.160, 67.000],
    ["M9", 42.160, 69.000],
    ["M9", 42.160, 71.000],
    ["M9", 42.160, 73.000],
    ["M9", 42.160, 75.000],
    ["M9", 54.160, 111.000],
    ["M9", 54.160, 113.000],
    ["M9", 54.160, 115.000],
    ["M9", 54.160, 117.000],
    ["M9", 54.160, 119.000],
    ["M9", 54.160, 121.000],
    ["M9", 54.160, 123.000],
    ["M9", 54.160, 125.000],
    ["M9", 48.160, 111.000],
    ["M9", 48.160, 113.000],
    ["M9", 48.160, 115.000],
    ["M9", 48.160, 117.000],
    ["M9", 48.160, 119.000],
    ["M9", 48.160, 121.000],
    ["M9", 48.160, 123.000],
    ["M9", 48.160, 125.000],
    ["M9", 42.160, 111.000],
    ["M9", 42.160, 113.000],
    ["M9", 42.160, 115.000],
    ["M9", 42.160, 117.000],
    ["M9", 42.160, 119.000],
    ["M9", 42.160, 121.000],
    ["M9", 42.160, 123.000],
    ["M9", 42.160, 125.000],
    ["M9", 102.160, 11.000],
    ["M9", 102.160, 13.000],
    ["M9", 102.160, 15.000],
    ["M9", 102.160, 17.000],
    ["M9", 102.160, 19.000],
    ["M9", 102.160, 21.000],
    ["M9", 102.160, 23.000],
    ["M9", 102.160, 25.000],
    ["M9", 96.160, 11.000],
    ["M9", 96.160, 13.000],
    ["M9", 96.160, 15.000],
    ["M9", 96.160, 17.000],
    ["M9", 96.160, 19.000],
    ["M9", 96.160, 21.000],
    ["M9", 96.160, 23.000],
    ["M9", 96.160, 25.000],
    ["M9", 102.160, 61.000],
    ["M9", 102.160, 63.000],
    ["M9", 102.160, 65.000],
    ["M9", 102.160, 67.000],
    ["M9", 102.160, 69.000],
    ["M9", 102.160, 71.000],
    ["M9", 102.160, 73.000],
    ["M9", 102.160, 75.000],
    ["M9", 96.160, 61.000],
    ["M9", 96.160, 63.000],
    ["M9", 96.160, 65.000],
    ["M9", 96.160, 67.000],
    ["M9", 96.160, 69.000],
    ["M9", 96.160, 71.000],
    ["M9", 96.160, 73.000],
    ["M9", 96.160, 75.000],
    ["M9", 102.160, 111.000],
    ["M9", 102.160, 113.000],
    ["M9", 102.160, 115.000],
    ["M9", 102.160, 117.000],
    ["M9", 102.160, 119.000],
    ["M9", 102.160, 121.000],
    ["M9", 102.160, 123.000],
    ["M9", 102.160, 125.000],
    ["M9", 96.160, 111.000],
    ["M9", 96.160, 113.000],
    ["M9", 96.160, 115.000],
    ["M9", 96.160, 117.000],
    ["M9", 96.160, 119.000],
    ["M9", 96.160, 121.000],
    ["M9", 96.160, 123.000],
    ["M9", 96.160, 125.000],
    ["M9", 150.160, 11.000],
    ["M9", 150.160, 13.000],
    ["M9", 150.160, 15.000],
    ["M9", 150.160, 17.000],
    ["M9", 150.160, 19.000],
    ["M9", 150.160, 21.000],
    ["M9", 150.160, 23.000],
    ["M9", 150.160, 25.000],
    ["M9", 144.160, 11.000],
    ["M9", 144.160, 13.000],
    ["M9", 144.160, 15.000],
    ["M9", 144.160, 17.000],
    ["M9", 144.160, 19.000],
    ["M9", 144.160, 21.000],
    ["M9", 144.160, 23.000],
    ["M9", 144.160, 25.000],
    ["M9", 150.160, 61.000],
    ["M9", 150.160, 63.000],
    ["M9", 150.160, 65.000],
    ["M9", 150.160, 67.000],
    ["M9", 150.160, 69.000],
    ["M9", 150.160, 71.000],
    ["M9", 150.160, 73.000],
    ["M9", 150.160, 75.000],
    ["M9", 144.160, 61.000],
    ["M9", 144.160, 63.000],
    ["M9", 144.160, 65.000],
    ["M9", 144.160, 67.000],
    ["M9", 144.160, 69.000],
    ["M9", 144.160, 71.000],
    ["M9", 144.160, 73.000],
    ["M9", 144.160, 75.000],
    ["M9", 150.160, 111.000],
    ["M9", 150.160, 113.000],
    ["M9", 150.160, 115.000],
    ["M9", 150.160, 117.000],
    ["M9", 150.160, 119.000],
    ["M9", 150.160, 121.000],
    ["M9", 150.160, 123.000],
    ["M9", 150.160, 125.000],
    ["M9", 144.160, 111.000],
    ["M9", 144.160, 113.000],
    ["M9", 144.160, 115.000],
    ["M9", 144.160, 117.000],
    ["M9", 144.160, 119.000],
    ["M9", 144.160, 121.000],
    ["M9", 144.160, 123.000],
    ["M9", 144.160, 125.000],
    ["M9", 204.160, 11.000],
    ["M9", 204.160, 13.000],
    ["M9", 204.160, 15.000],
    ["M9", 204.160, 17.000],
    ["M9", 204.160, 19.000],
    ["M9", 204.160, 21.000],
    ["M9", 204.160, 23.000],
    ["M9", 204.160, 25.000],
    ["M9", 198.160, 11.000],
    ["M9", 198.160, 13.000],
    ["M9", 198.160, 15.000],
    ["M9", 198.160, 17.000],
    ["M9", 198.160, 19.000],
    ["M9", 198.160, 21.000],
    ["M9", 198.160, 23.000],
    ["M9", 198.160, 25.000],
    ["M9", 192.160, 11.000],
    ["M9", 192.160, 13.000],
    ["M9", 192.160, 15.000],
    ["M9", 192.160, 17.000],
    ["M9", 192.160, 19.000],
    ["M9", 192.160, 21.000],
    ["M9", 192.160, 23.000],
    ["M9", 192.160, 25.000],
    ["M9", 204.160, 61.000],
    ["M9", 204.160, 63.000],
    ["M9", 204.160, 65.000],
    ["M9", 204.160, 67.000],
    ["M9", 204.160, 69.000],
    ["M9", 204.160, 71.000],
    ["M9", 204.160, 73.000],
    ["M9", 204.160, 75.000],
    ["M9", 198.160, 61.000],
    ["M9", 198.160, 63.000],
    ["M9", 198.160, 65.000],
    ["M9", 198.160, 67.000],
    ["M9", 198.160, 69.000],
    ["M9", 198.160, 71.000],
    ["M9", 198.160, 73.000],
    ["M9", 198.160, 75.000],
    ["M9", 192.160, 61.000],
    ["M9", 192.160, 63.000],
    ["M9", 192.160, 65.000],
    ["M9", 192.160, 67.000],
    ["M9", 192.160, 69.000],
    ["M9", 192.160, 71.000],
    ["M9", 192.160, 73.000],
    ["M9", 192.160, 75.000],
    ["M9", 204.160, 111.000],
    ["M9", 204.160, 113.000],
    ["M9", 204.160, 115.000],
    ["M9", 204.160, 117.000],
    ["M9", 204.160, 119.000],
    ["M9", 204.160, 121.000],
    ["M9", 204.160, 123.000],
    ["M9", 204.160, 125.000],
    ["M9", 198.160, 111.000],
    ["M9", 198.160, 113.000],
    ["M9", 198.160, 115.000],
    ["M9", 198.160, 117.000],
    ["M9", 198.160, 119.000],
    ["M9", 198.160, 121.000],
    ["M9", 198.160, 123.000],
    ["M9", 198.160, 125.000],
    ["M9", 192.160, 111.000],
    ["M9", 192.160, 113.000],
    ["M9", 192.160, 115.000],
    ["M9", 192.160, 117.000],
    ["M9", 192.160, 119.000],
    ["M9", 192.160, 121.000],
    ["M9", 192.160, 123.000],
    ["M9", 192.160, 125.000],
    ["M9", 252.160, 11.000],
    ["M9", 252.160, 13.000],
    ["M9", 252.160, 15.000],
    ["M9", 252.160, 17.000],
    ["M9", 252.160, 19.000],
    ["M9", 252.160, 21.000],
    ["M9", 252.160, 23.000],
    ["M9", 252.160, 25.000],
    ["M9", 246.160, 11.000],
    ["M9", 246.160, 13.000],
    ["M9", 246.160, 15.000],
    ["M9", 246.160, 17.000],
    ["M9", 246.160, 19.000],
    ["M9", 246.160, 21.000],
    ["M9", 246.160, 23.000],
    ["M9", 246.160, 25.000],
    ["M9", 252.160, 61.000],
    ["M9", 252.160, 63.000],
    ["M9", 252.160, 65.000],
    ["M9", 252.160, 67.000],
    ["M9", 252.160, 69.000],
    ["M9", 252.160, 71.000],
    ["M9", 252.160, 73.000],
    ["M9", 252.160, 75.000],
    ["M9", 246.160, 61.000],
    ["M9", 246.160, 63.000],
    ["M9", 246.160, 65.000],
    ["M9", 246.160, 67.000],
    ["M9", 246.160, 69.000],
    ["M9", 246.160, 71.000],
    ["M9", 246.160, 73.000],
    ["M9", 246.160, 75.000],
    ["M9", 252.160, 111.000],
    ["M9", 252.160, 113.000],
    ["M9", 252.160, 115.000],
    ["M9", 252.160, 117.000],
    ["M9", 252.160, 119.000],
    ["M9", 252.160, 121.000],
    ["M9", 252.160, 123.000],
    ["M9", 252.160, 125.000],
    ["M9", 246.160, 111.000],
    ["M9", 246.160, 113.000],
    ["M9", 246.160, 115.000],
    ["M9", 246.160, 117.000],
    ["M9", 246.160, 119.000],
    ["M9", 246.160, 121.000],
    ["M9", 246.160, 123.000],
    ["M9", 246.160, 125.000],
]
