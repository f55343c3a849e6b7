# ---------------------------------------------------------------------------
# benxi_epd_llr_q52.toml  Sign-off of release 1.2, the Q5.2 LLR ECO
# ---------------------------------------------------------------------------

include = "signoff/benxi_epd.limits.toml"
name    = "benxi_epd_llr_q52"
design  = "build/llr_q52/design.json"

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
synth = "build/llr_q52/synth/benxi_epd.v"
def   = "build/flow/results/asap7/benxi_epd/llr_q52/6_final.def"
gds   = "build/flow/results/asap7/benxi_epd/llr_q52/6_final.gds"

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
# Frozen layout
# ---------------------------------------------------------------------------

# The ECO starts from release 1.1's final layout. Only the changed cones'
# start cells may go: the ECO's repair keeps every other cell and removes no
# buffer, and no register is added, so the clock tree stays as it is.
[frozen]
start  = "build/flow/results/asap7/benxi_epd/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the LLR unit's rounding as an ECO on release 1.1's routed database"
# Start cells that the ECO removes, written by make llr-q52-frozen
except = [
    "rebuffer5255",
    "rebuffer5256",
    "remap12516",
    "remap12517",
    "remap12518",
    "remap12519",
    "remap12590",
    "remap12591",
    "remap12724",
    "remap12725",
    "remap12810",
    "remap12867",
    "remap12868",
    "remap12916",
    "remap13296",
    "remap13297",
    "remap15376",
    "remap15377",
    "remap15424",
    "remap15425",
    "remap15426",
    "remap15489",
    "remap15537",
    "remap15538",
    "remap15539",
    "remap15540",
    "u_llr._08117_",
    "u_llr._08120_",
    "u_llr._08124_",
    "u_llr._08133_",
    "u_llr._08134_",
    "u_llr._08135_",
    "u_llr._08136_",
    "u_llr._08137_",
    "u_llr._08138_",
    "u_llr._08139_",
    "u_llr._08140_",
    "u_llr._08141_",
    "u_llr._08142_",
    "u_llr._08143_",
    "u_llr._08144_",
    "u_llr._08145_",
    "u_llr._08146_",
    "u_llr._08147_",
    "u_llr._08148_",
    "u_llr._08149_",
    "u_llr._08150_",
    "u_llr._08151_",
    "u_llr._08152_",
    "u_llr._08153_",
    "u_llr._08154_",
    "u_llr._08155_",
    "u_llr._08156_",
    "u_llr._08157_",
    "u_llr._08158_",
    "u_llr._08223_",
    "u_llr._08296_",
    "u_llr._08298_",
    "u_llr._08299_",
    "u_llr._08300_",
    "u_llr._08301_",
    "u_llr._08302_",
    "u_llr._08303_",
    "u_llr._08304_",
    "u_llr._08305_",
    "u_llr._08306_",
    "u_llr._08307_",
    "u_llr._08308_",
    "u_llr._08309_",
    "u_llr._08310_",
    "u_llr._08311_",
    "u_llr._08312_",
    "u_llr._08313_",
    "u_llr._08314_",
    "u_llr._08315_",
    "u_llr._08316_",
    "u_llr._08317_",
    "u_llr._08318_",
    "u_llr._08319_",
    "u_llr._08320_",
    "u_llr._08321_",
    "u_llr._08322_",
    "u_llr._08323_",
    "u_llr._08324_",
    "u_llr._08325_",
    "u_llr._08326_",
    "u_llr._08327_",
    "u_llr._08328_",
    "u_llr._08329_",
    "u_llr._08330_",
    "u_llr._08331_",
    "u_llr._08332_",
    "u_llr._08333_",
    "u_llr._08334_",
    "u_llr._08335_",
    "u_llr._08336_",
    "u_llr._08337_",
    "u_llr._08338_",
    "u_llr._08339_",
    "u_llr._08340_",
    "u_llr._08341_",
    "u_llr._08342_",
    "u_llr._08343_",
    "u_llr._08344_",
    "u_llr._08345_",
    "u_llr._08346_",
    "u_llr._08347_",
    "u_llr._08348_",
    "u_llr._08349_",
    "u_llr._08350_",
    "u_llr._08351_",
    "u_llr._08352_",
    "u_llr._08353_",
    "u_llr._08354_",
    "u_llr._08355_",
    "u_llr._08356_",
    "u_llr._08357_",
    "u_llr._08358_",
    "u_llr._08359_",
    "u_llr._08360_",
    "u_llr._08361_",
    "u_llr._08362_",
    "u_llr._08363_",
    "u_llr._08364_",
    "u_llr._08365_",
    "u_llr._08366_",
    "u_llr._08367_",
    "u_llr._08368_",
    "u_llr._08369_",
    "u_llr._08370_",
    "u_llr._08371_",
    "u_llr._08372_",
    "u_llr._08373_",
    "u_llr._08374_",
    "u_llr._08375_",
    "u_llr._08376_",
    "u_llr._08377_",
    "u_llr._08378_",
    "u_llr._08379_",
    "u_llr._08380_",
    "u_llr._08381_",
    "u_llr._08382_",
    "u_llr._08383_",
    "u_llr._08384_",
    "u_llr._08385_",
    "u_llr._08386_",
    "u_llr._08387_",
    "u_llr._08388_",
    "u_llr._08389_",
    "u_llr._08390_",
    "u_llr._08391_",
    "u_llr._08392_",
    "u_llr._08393_",
    "u_llr._08394_",
    "u_llr._08395_",
    "u_llr._08396_",
    "u_llr._08397_",
    "u_llr._08398_",
    "u_llr._08399_",
    "u_llr._08400_",
    "u_llr._08401_",
    "u_llr._08402_",
    "u_llr._08403_",
    "u_llr._08404_",
    "u_llr._08405_",
    "u_llr._08406_",
    "u_llr._08407_",
    "u_llr._08408_",
    "u_llr._08409_",
    "u_llr._08410_",
    "u_llr._08411_",
    "u_llr._08412_",
    "u_llr._08413_",
    "u_llr._08414_",
    "u_llr._08415_",
    "u_llr._08416_",
    "u_llr._08417_",
    "u_llr._08418_",
    "u_llr._08419_",
    "u_llr._08420_",
    "u_llr._08421_",
    "u_llr._08422_",
    "u_llr._08423_",
    "u_llr._08425_",
    "u_llr._08426_",
    "u_llr._08427_",
    "u_llr._08428_",
    "u_llr._08429_",
    "u_llr._08430_",
    "u_llr._08431_",
    "u_llr._08432_",
    "u_llr._08434_",
    "u_llr._08435_",
    "u_llr._08436_",
    "u_llr._08437_",
    "u_llr._08438_",
    "u_llr._08439_",
    "u_llr._08440_",
    "u_llr._08441_",
    "u_llr._08442_",
    "u_llr._08443_",
    "u_llr._08444_",
    "u_llr._08445_",
    "u_llr._10613_",
    "u_llr._10614_",
    "u_llr._10615_",
    "u_llr._10616_",
    "u_llr._10617_",
    "u_llr._10618_",
    "u_llr._10619_",
    "u_llr._10620_",
    "u_llr._10623_",
    "u_llr._10624_",
    "u_llr._10625_",
    "u_llr._10626_",
    "u_llr._10627_",
    "u_llr._10628_",
    "u_llr._10629_",
    "u_llr._10630_",
    "u_llr._10631_",
    "u_llr._10632_",
    "u_llr._10633_",
    "u_llr._10634_",
    "u_llr._10635_",
    "u_llr._10637_",
    "u_llr._10638_",
    "u_llr._10643_",
    "u_llr._10650_",
    "u_llr._10651_",
    "u_llr._10652_",
    "u_llr._10653_",
    "u_llr._10654_",
    "u_llr._10655_",
    "u_llr._10656_",
    "u_llr._10657_",
    "u_llr._10658_",
    "u_llr._10659_",
    "u_llr._10660_",
    "u_llr._10661_",
    "u_llr._10662_",
    "u_llr._10663_",
    "u_llr._10664_",
    "u_llr._10665_",
    "u_llr._10666_",
    "u_llr._10667_",
    "u_llr._10668_",
    "u_llr._10669_",
    "u_llr._10670_",
    "u_llr._10671_",
    "u_llr._10672_",
    "u_llr._10673_",
    "u_llr._10674_",
    "u_llr._10675_",
    "u_llr._10676_",
    "u_llr._10678_",
    "u_llr._10679_",
    "u_llr._10680_",
    "u_llr._10681_",
    "u_llr._10682_",
    "u_llr._10683_",
    "u_llr._10684_",
    "u_llr._10685_",
    "u_llr._10686_",
    "u_llr._10687_",
    "u_llr._10688_",
    "u_llr._10689_",
    "u_llr._10690_",
    "u_llr._10691_",
    "u_llr._10692_",
    "u_llr._10695_",
    "u_llr._10696_",
    "u_llr._10697_",
    "u_llr._10698_",
    "u_llr._10699_",
    "u_llr._10700_",
    "u_llr._10701_",
    "u_llr._10702_",
    "u_llr._11857_",
    "u_llr._11870_",
    "u_llr._11871_",
    "u_llr._11872_",
    "u_llr._11876_",
    "u_llr._11877_",
    "u_llr._11878_",
    "u_llr._11879_",
    "u_llr._11881_",
    "u_llr._11882_",
    "u_llr._11883_",
    "u_llr._11884_",
    "u_llr._11885_",
    "u_llr._11886_",
    "u_llr._11887_",
    "u_llr._11888_",
    "u_llr._11889_",
    "u_llr._11890_",
    "u_llr._11891_",
    "u_llr._11892_",
    "u_llr._11893_",
    "u_llr._11894_",
    "u_llr._11895_",
    "u_llr._11896_",
    "u_llr._11897_",
    "u_llr._11898_",
    "u_llr._11899_",
    "u_llr._11900_",
    "u_llr._11901_",
    "u_llr._11902_",
    "u_llr._11903_",
    "u_llr._11904_",
    "u_llr._11905_",
    "u_llr._11906_",
    "u_llr._11907_",
    "u_llr._11908_",
    "u_llr._11909_",
    "u_llr._11910_",
    "u_llr._11911_",
    "u_llr._11912_",
    "u_llr._11913_",
    "u_llr._11914_",
    "u_llr._11915_",
    "u_llr._11916_",
    "u_llr._11917_",
    "u_llr._11918_",
    "u_llr._11919_",
    "u_llr._11920_",
]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The patched bench must fail on the released rounding
[[fault]]
patch = "tests/cases/llr_released_rounding.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.003

[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 400

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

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
