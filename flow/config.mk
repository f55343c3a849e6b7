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
# Every macro abstract is the kit's own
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
# Core frozen at RTL freeze (width and height in um), which gives the die of 264.222 x 166.860 um
export OUTLINE_CORE          = 259.902 162.540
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
# West-column stores in R0, pins facing west to the logic that uses them
export WEST_FACING_STORES    = u_prior_mean
export MACRO_PIN_HALO        = 3.0
# Gap between the stacked stores of a column (um), under 2 x MACRO_ROWS_HALO_Y
export STORE_STACK_GAP       = 1.8
export CHANNEL_MOUTH         = 4.0
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0
# Orientation of each macro by wrapper, which the floorplan check holds the
# layout to: R0 faces the pins west, MY east
export MACRO_ORIENTATIONS    = u_mf_store MY u_gram_bank1 MY u_gram_bank0 R0 \
                               u_cavity_mean MY u_post_mean MY u_prior_mean R0 \
                               u_cavity_var R0 u_post_var R0 u_prior_prec R0 u_llr_store R0

# Power grid
export PDN_TCL               = flow/scripts/pdn.tcl
export POST_PDN_TCL          = flow/scripts/floorplan_def.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS                       = clk 8 ring_clk 1
# The fine clock gates took about 14,000 cells out, and at 0.60 the placer
# packed lane 2 against u_gram_bank0 until M2 and M4 overflowed there
export PLACE_DENSITY                     = 0.55
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = flow/scripts/dont_use.tcl

# Spare modules for metal-only fixes, placed after global placement and
# stitching: cells of one module (count each), the tie cells' fanout limit,
# grid pitches in um (the finer one over the units where a fix is likeliest)
# and the reach in um from any cell to each spare type
export POST_GLOBAL_PLACE_TCL             = flow/scripts/spare_cells.tcl
export SPARE_PREFIX                      = spare_
export SPARE_LOGIC                       = NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 XOR2x1 1 XNOR2x1 1 INVx2 2 BUFx2 2 \
                                           INVx4 1 BUFx4 1 AOI22x1 1 OAI22x1 1 AO22x1 1 OA22x2 1
export SPARE_FLOPS                       = SDFHx1 2
export SPARE_TIE_FANOUT                  = 16
export SPARE_PITCH                       = 30
export SPARE_DENSE_PITCH                 = 15
export SPARE_DENSE_UNITS                 = u_llr u_scheduler u_ingress u_cavity u_moment u_damping
export SPARE_REACH                       = 40
# A spare module farther than the reach less this margin (um) from every ungated
# leaf net gets a clock tap, a buffer on the nearest one
export CLOCK_TAP_BUFFER                  = BUFx2_ASAP7_75t_L
export CLOCK_TAP_MARGIN                  = 5
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/placed.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Macro clock pins leave the clock net before the tree and join the register tree after it
export PRE_CTS_TCL            = flow/scripts/cts.tcl
export POST_CTS_TCL           = flow/scripts/post_cts.tcl
export TREE_CLOCK             = clk
export CLOCK_WIRE_LAYER       = M5
# BUFx4 is left out: where the tree builder put one on a 33 fF branch its
# output slew reached 114 ps and it alone took 71 ps of the latest arrival.
export CLOCK_BUFFERS          = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} \
                                $(CTS_TOOL_ARGS)

# Trunk of pre-placed buffers from the port through a hub to one tap for each
# clock-gate group and each cluster of ungated registers, with the tree
# builder below the taps and delay buffers at the early ones (1), or the tree
# builder alone from the port (0). The stock tree came out better on the
# placed design, so it stays. Distances in um, the delay step in ps.
export CLOCK_TRUNK              ?= 0
export CLOCK_TRUNK_BUFFER        = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_FREE_TAPS     = 3
export CLOCK_TRUNK_MERGE         = 40
export CLOCK_TRUNK_SPAN          = 200
export CLOCK_TRUNK_GATE          = ICGx5_ASAP7_75t_L
export CLOCK_TRUNK_MACRO_MARGIN  = 2
export CLOCK_TRUNK_PAD_BUFFER    = BUFx4_ASAP7_75t_L
export CLOCK_TRUNK_PAD_STEP      = 28

# Macros are clocked ahead of the registers' mean by the lead (ps), which spares
# hold buffers at their inputs and gives their read paths time. Each macro's
# own buffer is first fed this many levels above the registers, then from the
# level that comes nearest the lead.
export MACRO_CLOCK_BUFFER     = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_GAP = 1.0
export MACRO_CLOCK_LEVELS     = 2
export MACRO_CLOCK_LEAD       = 30

# Chains are stitched again once the tree stands, each keeping its flops and
# end flops, so that flops of one leaf net follow each other and few shift
# paths cross leaves. location keeps the placement order.
export SCAN_ORDER             ?= leaf

# Repair after the tree runs in the post-tree script, once the port delays
# follow the tree. The flow clears SDC_FILE before that step, so the script
# reads the constraints under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE        = $(SDC_FILE)

# Hold margin in ps at both corners
export HOLD_SLACK_MARGIN      = 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signals and clocks route on M2 to M7, and M8 and M9 carry the grid alone.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export FASTROUTE_TCL           = flow/scripts/fastroute.tcl

# Access vias are kept off macro pins whose supply stripe ends nearer than
# the wide-metal spacing (fakeregfile_128x64, whose M4 stripes end 24 nm from
# its pins), so that the router enters those pins along M4. 0 turns this off.
export MACRO_PIN_CUT_BLOCKAGES ?= 1
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/macro_pin_access.tcl

# Repair on the global routes runs in the hook, where hold gets the smallest buffer alone
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/scripts/global_route.tcl

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------

# The ECO reads this variant's routed database and writes its own variant.
# Its repair aims at the sign-off goals (setup +15 ps at SS in func, hold
# +5 ps at FF in both modes) plus 2 ps each for sign-off's own extraction,
# which has given up to 0.2 ps less hold and never less setup than this
# stage's report on the same database.
export ECO_SOURCE_VARIANT     = base
export ECO_SETUP_MARGIN       = 17
export ECO_HOLD_MARGIN        = 7

# ---------------------------------------------------------------------------
# Final report and GDS
# ---------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL  = flow/scripts/final.tcl

# The stock report's static drop feeds the grid at every top strap with
# default activity, which says nothing of the bumps. The drop is judged by
# sign-off at the bump array's feed points with the workload's activity.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =

# The fakeram and fakeregfile macros have no layout, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY        = fake.*
