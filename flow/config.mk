# ---------------------------------------------------------------------------
# config.mk  Layout settings for benxi_epd, by stage
# ---------------------------------------------------------------------------

export DESIGN_NAME = benxi_epd
export PLATFORM    = asap7

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Restricted copies of the kit's Liberty; LVT gives flops and clock buffers
export LIB_DIR               = build/lib/NLDM
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl

MACRO_NAMES                  = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS       = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS       = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES   = build/flow/synth/benxi_epd.v
export SDC_FILE              = flow/benxi_epd.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline from the synthesized area
export PRE_FLOORPLAN_TCL     = flow/scripts/outline.tcl
export OUTLINE_UTILIZATION   = 52
export OUTLINE_ASPECT        = 1.6
export OUTLINE_MARGIN        = 2.16
export REMOVE_ABC_BUFFERS    = 1

# Scan swap and ports
export POST_FLOORPLAN_TCL    = flow/scripts/floorplan.tcl
export SCAN_ASYNC_PORTS      = rst_n ring_rst_n
export PIN_LAYER_HORIZONTAL  = M4
export PIN_LAYER_VERTICAL    = M5
export PIN_EDGE_START        = 3.0
export PIN_PITCH             = 0.48

# Macros
export MACRO_PLACEMENT_TCL   = flow/scripts/macro_place.tcl
export MACRO_SPACING         = 14.0
export GRAM_CHANNEL          = 24.0
export GRAM_CHANNEL_CENTRE   = 0.385
export STORE_CHANNEL         = 25.0
export MACRO_PIN_HALO        = 3.0
export CHANNEL_MOUTH         = 4.0
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0

# Power grid
export PDN_TCL               = flow/scripts/pdn.tcl
export POST_PDN_TCL          = flow/scripts/floorplan_def.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS                       = clk 8 ring_clk 1
export PLACE_DENSITY                     = 0.60
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = flow/scripts/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/placed.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
