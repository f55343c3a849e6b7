# ---------------------------------------------------------------------------
# Makefile  Synthesis, layout and checks of benxi_epd
# ---------------------------------------------------------------------------

include tools/tools.mk

DESIGN      := benxi_epd
PYTHON      ?= python3
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF     ?= signoff

LIB_OUT     := build/lib
FLOW_OUT    := build/flow
SYNTH_OUT   := $(FLOW_OUT)/synth
NETLIST     := $(SYNTH_OUT)/$(DESIGN).v
RESULTS     := $(FLOW_OUT)/results/asap7/$(DESIGN)/base
REPORTS     := $(FLOW_OUT)/reports/asap7/$(DESIGN)/base
FLOORPLAN   := $(RESULTS)/2_floorplan.odb
PLACED      := $(RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF  := $(RESULTS)/3_place.def
KIT         := $(FLOW_HOME)/platforms/asap7

RTL_FILES   := $(shell $(PYTHON) scripts/rtl_files.py)
MACRO_NAMES := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
CELL_LEFS   := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach macro,$(MACRO_NAMES),$(KIT)/lef/$(macro).lef)

.PHONY: power-table spare-map all lib synth floorplan place early compliance check-floorplan power-sources ir-alignments drop-maps image check-clock signoff compliance-report check-bench test-checks ci ci-layout clean tables hold-buffers compliance-placed

all: place

# ---------------------------------------------------------------------------
# Restricted library
# ---------------------------------------------------------------------------

lib: $(LIB_OUT)/dont_use.txt

$(LIB_OUT)/dont_use.txt: scripts/restrict_library.py scripts/cell_rules.py
	$(PYTHON) scripts/restrict_library.py --out $(LIB_OUT)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: tools $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/benxi_epd_func.sdc tools/synth.tcl $(LIB_OUT)/dont_use.txt
	mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$@ SYNTH_REPORTS=$(SYNTH_OUT)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE="rtl" \
	SYNTH_SDC=constraints/benxi_epd_func.sdc DONT_USE_FILE=$(LIB_OUT)/dont_use.txt \
	SYNTH_LIBS="$(wildcard $(LIB_OUT)/NLDM/*_LVT_SS_*) $(wildcard $(LIB_OUT)/NLDM/*_SLVT_SS_*)" \
	SYNTH_MACRO_LIBS="$(foreach macro,$(MACRO_NAMES),$(KIT)/lib/NLDM/$(macro).lib)" \
	$(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -30 $(SYNTH_OUT)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(SYNTH_OUT)/synth.log
	$(PYTHON) scripts/count_cells.py $@ --lef $(CELL_LEFS) | tee $(SYNTH_OUT)/cells_by_unit.txt
	$(PYTHON) scripts/check_compliance.py $@

# ---------------------------------------------------------------------------
# Layout through placement
# ---------------------------------------------------------------------------

DONT_USE_CELLS = $(shell cat $(LIB_OUT)/dont_use.txt 2>/dev/null)
LAYOUT_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                 WORK_HOME=$(FLOW_OUT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(LAYOUT_VARIABLES) \
                 -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: flow/benxi_epd.sdc constraints/benxi_epd_func.sdc
	mkdir -p $(RESULTS)
	cp $< $@

# The stock flow redoes a stage only when an earlier stage's file is newer, so
# a changed setting, hook script or abstract clears every layout stage here.
# The views are read once, into 1_synth.odb, which later stages load: that
# database goes too, or a changed abstract would not reach the layout.
FLOW_INPUTS = flow/config.mk $(sort $(wildcard flow/scripts/*.tcl)) flow/benxi_epd.sdc tools/tools.mk \
              $(RESULTS)/1_2_yosys.v $(TECH_LEF) $(CELL_LEFS)

floorplan: tools $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	@stamp=$$(cat $(FLOW_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$stamp" != "$$(cat $(RESULTS)/inputs.sha 2>/dev/null)" ]; then \
	    echo "layout inputs changed ($$stamp): every layout stage is redone"; \
	    rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_* $(RESULTS)/route.guide; \
	fi; \
	echo $$stamp > $(RESULTS)/inputs.sha
	$(LAYOUT_MAKE) floorplan

place: floorplan
	$(LAYOUT_MAKE) place place_repair_timing
	cat $(REPORTS)/3_6_slack.rpt
	$(PYTHON) scripts/count_cells.py $(PLACED_DEF) --lef $(CELL_LEFS) | tee $(REPORTS)/3_6_cells_by_unit.txt
	$(PYTHON) scripts/check_compliance.py $(PLACED_DEF)

# ---------------------------------------------------------------------------
# Clock tree, routing, ECO and GDS
# ---------------------------------------------------------------------------

.PHONY: cts grt route final gds signoff-partial clock-sinks eco

# The ECO reads the routed database and writes its own flow variant, from
# which the final report, the GDS and sign-off take their files.
ECO_MAKE    = $(LAYOUT_MAKE) FLOW_VARIANT=eco
ECO_RESULTS := $(FLOW_OUT)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(FLOW_OUT)/reports/asap7/$(DESIGN)/eco
FINAL_DEF   := $(ECO_RESULTS)/6_final.def
FINAL_GDS   := $(ECO_RESULTS)/6_final.gds

# The stock tree step reads 3_place.odb, which is the placement before timing repair.
$(RESULTS)/3_place.odb: $(RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

cts: place $(RESULTS)/3_place.odb
	$(LAYOUT_MAKE) cts
	cat $(REPORTS)/4_2_repaired_timing.rpt

grt: cts
	$(LAYOUT_MAKE) grt
	cat $(REPORTS)/5_1_grt_timing.rpt

route: grt
	$(LAYOUT_MAKE) route

ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/repair.tcl flow/scripts/stage_report.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(ECO_SCRIPTS)
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_1_fill.odb
	cat $(ECO_REPORTS)/5_4_eco.rpt

# The stock rules for the final files would build the whole variant anew, so
# the report and the GDS run from their do- targets.
$(FINAL_DEF): $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(FINAL_GDS): $(FINAL_DEF)
	$(ECO_MAKE) do-gds

final: eco
	$(MAKE) --no-print-directory $(FINAL_DEF)
	cat $(ECO_REPORTS)/6_final_timing.rpt $(ECO_REPORTS)/6_final_llr_beat.rpt
	$(PYTHON) scripts/check_compliance.py $(FINAL_DEF)

gds: final
	$(MAKE) --no-print-directory $(FINAL_GDS)

# Clock arrival at every flop and macro clock pin through the gates, and at
# the gates' own pins apart, on the final database, judged against the targets
check-clock:
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/clock_sinks.tcl CLOCK_SINKS_STAGE=6_final
	$(PYTHON) scripts/check_clock.py $(CHECK_REPORTS)/6_final_clock_sinks.txt

# The same table of a saved stage of the base flow, with skew and slack
CLOCK_STAGE ?= 4_cts
clock-sinks:
	$(LAYOUT_MAKE) run RUN_SCRIPT=flow/scripts/clock_sinks.tcl CLOCK_SINKS_STAGE=$(CLOCK_STAGE)
	$(PYTHON) scripts/check_clock.py $(REPORTS)/$(CLOCK_STAGE)_clock_sinks.txt

# Clean checkout to GDS, the sign-off command, and the project's own checks.
# SIGNOFF_FLAGS takes --record or --release for a recorded or release run.
# The drop alignments run beside the whole sign-off run, with a log of their own.
SIGNOFF_FLAGS ?=
signoff: gds
	$(MAKE) --no-print-directory compliance-report
	$(MAKE) --no-print-directory own-checks-layout CHECK_FINAL=$(FINAL_DEF) CHECK_SPARES=$(REPORTS)/3_3_spares.txt
	mkdir -p $(IR_OUT)
	$(MAKE) --no-print-directory ir-alignments > $(IR_OUT)/alignments.log 2>&1 & alignments=$$!; \
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$alignments || status=1; \
	grep -E "^benxi_epd|^(PASS|FAIL|ERROR) |^SIGNOFF" $(IR_OUT)/alignments.log; \
	exit $$status

signoff-partial:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff_partial

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The own checks read the final files of one sign-off configuration
CHECK_NAME     ?= $(DESIGN)
CHECK_CONFIG   ?= signoff/$(DESIGN).toml
CHECK_RESULTS  ?= $(ECO_RESULTS)
CHECK_REPORTS  ?= $(ECO_REPORTS)
CHECK_NETLIST  ?= $(NETLIST)
CHECK_PLACED   ?= $(PLACED_DEF)
SCAN_NETLISTS  ?= final=$(CHECK_RESULTS)/6_final.v placed=$(PLACED_NETLIST)
RESET_NETLISTS ?= synth=$(CHECK_NETLIST) placed=$(PLACED_NETLIST) final=$(CHECK_RESULTS)/6_final.v
# The list of spares that a metal-only fix put to use (instance, master, role),
# empty for a layout without a fix
CHECK_USED_SPARES ?=

.PHONY: own-checks own-checks-layout
own-checks: own-checks-layout ir-alignments
own-checks-layout: compliance check-floorplan check-clock scan-sim reset-sim

early:
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# COMPLIANCE_FIX names the final netlist or DEF of a metal-only fix on the
# final database, which joins the checks and the table as a stage of its own.
COMPLIANCE_FIX ?=
compliance: compliance-placed
	$(PYTHON) scripts/check_compliance.py $(CHECK_NETLIST)
	$(PYTHON) scripts/check_compliance.py $(CHECK_RESULTS)/6_final.def
	$(if $(COMPLIANCE_FIX),$(PYTHON) scripts/check_compliance.py $(COMPLIANCE_FIX))

# The part of the compliance check that continuous integration reaches
compliance-placed:
	$(PYTHON) scripts/check_compliance.py $(NETLIST)
	$(PYTHON) scripts/check_compliance.py $(PLACED_DEF)

# The spares of the final DEF are held to the placed ones where that DEF exists
# (after make gds), or wherever CHECK_FINAL names one. The insertion's list of
# modules is held to the placed modules where it exists.
CHECK_FINAL  ?= $(wildcard $(CHECK_RESULTS)/6_final.def)
CHECK_SPARES ?= $(wildcard $(REPORTS)/3_3_spares.txt)
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS)/2_floorplan.def \
	    --placed $(CHECK_PLACED) $(if $(CHECK_FINAL),--final $(CHECK_FINAL)) \
	    $(if $(CHECK_SPARES),--spare-list $(CHECK_SPARES)) $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES)) \
	    --lef $(CELL_LEFS)

# ---------------------------------------------------------------------------
# GDS comparison
# ---------------------------------------------------------------------------

# A metal-only fix may change metal and via layers alone. Its sign-off names
# its own GDS in COMPARE_GDS_AFTER, and release 2.0's is the default before.
COMPARE_GDS_OUT    := build/compare_gds
COMPARE_GDS_BEFORE ?= $(FINAL_GDS)
COMPARE_GDS_AFTER  ?=
COMPARE_GDS         = $(GDS_PYTHON) scripts/compare_gds.py --layer-map $(KIT)/KLayout/asap7.lyt \
                      --layer-properties $(KIT)/KLayout/asap7.lyp --threads $(THREADS)

.PHONY: compare-gds
compare-gds:
	@test -n "$(COMPARE_GDS_AFTER)" || { echo "error: COMPARE_GDS_AFTER names no GDS of the fix" >&2; exit 1; }
	mkdir -p $(COMPARE_GDS_OUT)
	$(COMPARE_GDS) $(COMPARE_GDS_BEFORE) $(COMPARE_GDS_AFTER) > $(COMPARE_GDS_OUT)/compare.log 2>&1; \
	    status=$$?; cat $(COMPARE_GDS_OUT)/compare.log; exit $$status

# ---------------------------------------------------------------------------
# Compliance of every stage
# ---------------------------------------------------------------------------

# The eco stage writes its database between route and final. ECO=0 reads its
# row only where the database exists.
ECO               ?= 1
COMPLIANCE_OUT    := build/compliance
COMPLIANCE_TABLE  ?= doc/compliance.rst
COMPLIANCE_RUN    ?= the build of commit $(shell git rev-parse --short HEAD)
ECO_DATABASE      ?= $(ECO_RESULTS)/6_1_fill.odb
COMPLIANCE_STAGES  = --stage synthesis=$(NETLIST) --stage floorplan=$(RESULTS)/2_floorplan.odb \
                     --stage placement=$(RESULTS)/3_place.odb --stage cts=$(RESULTS)/4_cts.odb \
                     --stage grt=$(RESULTS)/5_1_grt.odb --stage route=$(RESULTS)/5_route.odb \
                     $(if $(filter 1,$(ECO)),--stage,--optional) eco=$(ECO_DATABASE) --stage final=$(ECO_RESULTS)/6_final.odb \
                     $(if $(COMPLIANCE_FIX),--stage fix=$(COMPLIANCE_FIX))

compliance-report: tools
	$(PYTHON) scripts/compliance_table.py $(COMPLIANCE_STAGES) --layout "$(LAYOUT_RUN)" \
	    --work $(COMPLIANCE_OUT) --run "$(COMPLIANCE_RUN)" --out $(COMPLIANCE_TABLE)

# Feed points for the [power] table of the sign-off configuration, at each
# rail's worst alignment of the bump array (generated, committed)
MACRO_LEFS    := $(foreach macro,$(MACRO_NAMES),$(KIT)/lef/$(macro).lef)
POWER_SOURCES  = $(PYTHON) scripts/power_sources.py $(CHECK_RESULTS)/6_final.def --lef $(MACRO_LEFS)
IR_OUT        := build/ir
DIE_SIZE      := 264.222 166.860
power-sources:
	mkdir -p $(IR_OUT)
	$(POWER_SOURCES) > $(IR_OUT)/worst.toml
	$(PYTHON) scripts/signoff_variant.py signoff/$(DESIGN).toml --power $(IR_OUT)/worst.toml \
	    --out signoff/$(DESIGN).toml

# Static drop at other alignments of the bump array: offsets of the VDD array
# in um, each with the sign-off's power and drop checks in a folder of its own.
# 49,18 is the VDD offset that release 1.0 signed off. The power and drop steps
# take one core for about 15 minutes and up to 4 GB, so IR_JOBS of them run
# side by side. Eight at once beside nothing else ran out of memory.
IR_ALIGNMENTS ?= 14,4 0,0 25,25 49,18
IR_JOBS       ?= 2
ir-alignments:
	mkdir -p $(IR_OUT)/$(CHECK_NAME)
	for alignment in $(IR_ALIGNMENTS); do \
	    name=$(CHECK_NAME)/offset_$$(echo $$alignment | tr , _); \
	    $(POWER_SOURCES) --offset $$(echo $$alignment | tr , ' ') > $(IR_OUT)/$$name.power.toml || exit 1; \
	    $(PYTHON) scripts/signoff_variant.py $(CHECK_CONFIG) --power $(IR_OUT)/$$name.power.toml \
	        --out $(IR_OUT)/$$name.toml || exit 1; \
	done
	status=0; jobs=""; \
	for alignment in $(IR_ALIGNMENTS); do \
	    name=$(CHECK_NAME)/offset_$$(echo $$alignment | tr , _); \
	    $(SIGNOFF) run $(IR_OUT)/$$name.toml --only power,ir -j 2 --out $(IR_OUT)/$$name \
	        > $(IR_OUT)/$$name.log 2>&1 & jobs="$$jobs $$!"; \
	    if [ $$(echo $$jobs | wc -w) -ge $(IR_JOBS) ]; then \
	        for job in $$jobs; do wait $$job || status=1; done; jobs=""; \
	    fi; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for alignment in $(IR_ALIGNMENTS); do \
	    name=$(CHECK_NAME)/offset_$$(echo $$alignment | tr , _); \
	    echo "$$name:"; grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(IR_OUT)/$$name.log || status=1; \
	done; exit $$status

# Pictures of the static drop of each rail from a sign-off run (generated, committed)
DROP_RUN  ?= build/signoff/$(DESIGN)
DROP_NAME ?= power_grid
drop-maps:
	$(PYTHON) scripts/drop_map.py $(DROP_RUN)/ir/VDD.voltage.csv --supply 0.7 --scale-mv 21 \
	    --die $(DIE_SIZE) --bin 1.08 --out runs/images/$(DROP_NAME)_vdd_drop.png
	$(PYTHON) scripts/drop_map.py $(DROP_RUN)/ir/VSS.voltage.csv --supply 0 --scale-mv 21 \
	    --die $(DIE_SIZE) --bin 1.08 --out runs/images/$(DROP_NAME)_vss_drop.png

# Small picture of the routed design for the README (generated, committed)
IMAGE_DEF ?= $(FINAL_DEF)
IMAGE_PNG ?= doc/images/layout.png
image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(FLOW_OUT)/layout.png \
	    openroad -no_init -exit scripts/layout_image.tcl
	magick $(FLOW_OUT)/layout.png -resize 560x -colors 32 $(IMAGE_PNG)

# Picture of the spare modules over the cell density (generated, committed)
SPARE_MAP_DEF ?= $(FINAL_DEF)
SPARE_MAP_PNG ?= doc/images/spare_cells.png
spare-map:
	$(PYTHON) scripts/spare_map.py $(SPARE_MAP_DEF) --lef $(CELL_LEFS) --die $(DIE_SIZE) --out $(SPARE_MAP_PNG)

# Datasheet tables of the final database for the integration notes and the
# floorplan (generated, committed). TABLE_RUN is the run's name in the run table.
INTEGRATION_OUT := build/integration
TABLE_RUN       ?= First sign-off
TABLE_RESULTS   ?= $(ECO_RESULTS)
TABLE_SPARES    ?= $(REPORTS)/3_3_spares.txt
TABLE_USED_SPARES ?=
STA             ?= sta
tables:
	mkdir -p $(INTEGRATION_OUT)
	rm -f $(INTEGRATION_OUT)/clock_arrivals.tsv
	DESIGN=$(DESIGN) RESULTS=$(TABLE_RESULTS) KIT=$(KIT) LIB_DIR=$(LIB_OUT)/NLDM MACRO_NAMES="$(MACRO_NAMES)" \
	    CLOCK_ARRIVALS=$(INTEGRATION_OUT)/clock_arrivals.tsv \
	    $(STA) -no_init -exit scripts/clock_arrivals.tcl > $(INTEGRATION_OUT)/clock_arrivals.log 2>&1 \
	    || (tail -20 $(INTEGRATION_OUT)/clock_arrivals.log; exit 1)
	$(PYTHON) scripts/integration_tables.py --def $(TABLE_RESULTS)/6_final.def --netlist $(TABLE_RESULTS)/6_final.v \
	    --sdc $(TABLE_RESULTS)/6_final.sdc --limits signoff/$(DESIGN).limits.toml \
	    --arrivals $(INTEGRATION_OUT)/clock_arrivals.tsv --lef $(CELL_LEFS) --macros $(MACRO_NAMES) \
	    --spare-list $(TABLE_SPARES) $(if $(TABLE_USED_SPARES),--used-spares $(TABLE_USED_SPARES)) \
	    --run "$(TABLE_RUN)" --out doc/tables

# Power of a sign-off run by unit and class, with the flops behind each clock
# gate and the gates' duty from make gate-duty (generated, committed)
POWER_INSTANCES ?= build/signoff/$(DESIGN)/power/instances.tsv
POWER_NETLIST   ?= $(ECO_RESULTS)/6_final.v
POWER_DUTY      ?= build/gate_duty/duty.tsv
POWER_TABLE     ?= doc/tables/power_release_3_0.rst
POWER_RUN       ?= the sign-off run of commit $(shell git rev-parse --short HEAD)
power-table:
	$(PYTHON) scripts/power_table.py $(POWER_INSTANCES) --netlist $(POWER_NETLIST) \
	    $(if $(POWER_DUTY),--duty $(POWER_DUTY)) --run "$(POWER_RUN)" --out $(POWER_TABLE)

# ---------------------------------------------------------------------------
# Scan shift power
# ---------------------------------------------------------------------------

.PHONY: shift-power

# The final netlist shifts a random pattern through every chain at the shift
# period, and a window after the chains are full is dumped and analysed at the
# typical corner. The typical parasitics come from a sign-off output folder,
# such as that of `signoff run signoff/benxi_epd.toml --only parasitics --out DIR`.
# SHIFT_POWER_VCD names a given activity, which skips the simulation.
SHIFT_POWER_OUT     := build/shift_power
SHIFT_POWER_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SHIFT_POWER_SIGNOFF ?= build/signoff/$(DESIGN)
SHIFT_POWER_SPEF    ?= $(SHIFT_POWER_SIGNOFF)/parasitics/TT.spef
SHIFT_POWER_VCD     ?=
SHIFT_POWER_SCOPE   ?= shift_power_tb/dut
SHIFT_POWER_PERIOD  ?= 10
SHIFT_POWER_WINDOW  ?= 400
SHIFT_POWER_BOUND   ?= 1.0
SHIFT_POWER_RUN     ?= the netlist $(SHIFT_POWER_NETLIST)
TYPICAL_LIBS         = $(foreach vt,LVT SLVT RVT,$(foreach group,$(LIBRARY_GROUPS),\
                       $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) $(MACRO_LIBS)
SHIFT_POWER          = $(PYTHON) scripts/shift_power.py --libs $(TYPICAL_LIBS) --sta "$(STA) -threads $(THREADS)"

shift-power: tools-sim $(SHIFT_POWER_OUT)/asap7_cells.v
	$(SHIFT_POWER) $(SHIFT_POWER_NETLIST) --out $(SHIFT_POWER_OUT)/$(CHECK_NAME) --spef $(SHIFT_POWER_SPEF) \
	    $(if $(SHIFT_POWER_VCD),--vcd $(SHIFT_POWER_VCD) --scope $(SHIFT_POWER_SCOPE)) \
	    --models $(SHIFT_POWER_OUT)/asap7_cells.v $(MACRO_MODELS) --simulator "$(SIM_COMMAND)" \
	    --config flow/config.mk --chains "$(SCAN_CHAINS)" --period-ns $(SHIFT_POWER_PERIOD) \
	    --window-cycles $(SHIFT_POWER_WINDOW) --bound $(SHIFT_POWER_BOUND) \
	    --limits signoff/$(DESIGN).limits.toml --run "$(SHIFT_POWER_RUN)"

# Calibration of the same analysis on the func workload: the top-level bench
# runs unchanged on the final netlist, and ten of the workload's subcarrier
# intervals (2,535.5 cycles) from the start of the locked window are dumped.
WORKLOAD_POWER_FROM ?= 4004.0
WORKLOAD_POWER_TO   ?= 6394.98
WORKLOAD_BENCH      := rtl/epd_pkg.sv tb/epd_tb_ring_check.sv tb/epd_tb_stream_check.sv tb/benxi_epd_tb.sv
.PHONY: workload-power
workload-power: tools-sim $(SHIFT_POWER_OUT)/asap7_cells.v
	$(SHIFT_POWER) $(SHIFT_POWER_NETLIST) --out $(SHIFT_POWER_OUT)/$(CHECK_NAME)_workload --spef $(SHIFT_POWER_SPEF) \
	    --models $(SHIFT_POWER_OUT)/asap7_cells.v $(MACRO_MODELS) --simulator "$(SIM_COMMAND)" --config flow/config.mk \
	    --bench-top benxi_epd_tb --bench-files $(WORKLOAD_BENCH) --plusargs "+test=workload +seed=1 +period_ns=0.943" \
	    --from-ns $(WORKLOAD_POWER_FROM) --to-ns $(WORKLOAD_POWER_TO) --clocks clk=0.943 ring_clk=8 --cases scan_en 0 \
	    --bound $(SHIFT_POWER_BOUND) --limits signoff/$(DESIGN).limits.toml --run "$(SHIFT_POWER_RUN), workload"

# Hold buffers of the placed, tree and global-route databases by load class and chain
HOLD_OUT    := build/hold_buffers
HOLD_STAGES := 3_place 4_cts 5_1_grt
hold-buffers: tools
	mkdir -p $(HOLD_OUT)
	for stage in $(HOLD_STAGES); do \
	    HOLD_DATABASE=$(RESULTS)/$$stage.odb HOLD_LIST=$(HOLD_OUT)/$$stage.txt \
	        $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HOLD_OUT)/$$stage.log 2>&1 \
	        || (tail -5 $(HOLD_OUT)/$$stage.log; exit 1) || exit 1; \
	done
	$(PYTHON) scripts/hold_buffers.py $(foreach stage,$(HOLD_STAGES),$(HOLD_OUT)/$(stage).txt) | tee $(HOLD_OUT)/summary.txt

# Lock, bench, coverage and mutants, in a folder of their own so that the
# early run beside them keeps the default one
CHECK_BENCH_OUT ?= build/signoff/check_bench
check-bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(CHECK_BENCH_OUT)

# Each own check is seen failing on its bad case and passing on its good one
SPARE_CASES_OUT := build/test_checks/spares
VECTOR_CASES_OUT := build/test_checks/vectors
CLOCK_CASES_OUT := build/test_checks/clock
RESET_CASES_OUT := build/test_checks/reset
# The small gated design of the reset cases, on the same cell models as the spare cases
RESET_CASE_ARGUMENTS = --outputs ready --rtl tests/cases/reset_gated.sv --models $(SPARE_CASES_OUT)/asap7_cells.v \
                       --simulator "$(SIM_COMMAND)"
GDS_CASES_OUT   := build/test_checks/gds
GDS_CASES       := $(foreach case,before metal moved,$(GDS_CASES_OUT)/gds_$(case).gds)

$(GDS_CASES_OUT)/%.gds: tests/cases/%.gds.txt
	mkdir -p $(@D)
	$(GDS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.write(sys.argv[2])' $< $@

test-checks: test-handoff-checks test-mutant-property tools-sim $(SPARE_CASES_OUT)/asap7_cells.v $(GDS_CASES)
	$(COMPARE_GDS) $(GDS_CASES_OUT)/gds_before.gds $(GDS_CASES_OUT)/gds_metal.gds > $(GDS_CASES_OUT)/metal.log
	grep -q "^layers that differ: M2.LABEL, V1, M3$$" $(GDS_CASES_OUT)/metal.log
	! $(COMPARE_GDS) $(GDS_CASES_OUT)/gds_before.gds $(GDS_CASES_OUT)/gds_moved.gds --tile 2 > $(GDS_CASES_OUT)/moved.log
	grep -q "^GDS COMPARE FAIL  2 layers other than metal and via differ: fin, GATE$$" $(GDS_CASES_OUT)/moved.log
	mkdir -p $(VECTOR_CASES_OUT)
	$(PYTHON) model/check_vectors.py --fresh --half-step tests/cases/vectors/*
	$(PYTHON) model/check_vectors.py --clip-edge tests/cases/vectors/numeric
	! $(PYTHON) model/check_vectors.py --fresh --half-step tests/cases/model/numeric_no_half_step
	! $(PYTHON) model/check_vectors.py --fresh --clip-edge tests/cases/model/numeric_no_clip_edge \
	    > $(VECTOR_CASES_OUT)/no_clip_edge.log
	grep -q "^FAIL no beat .* without the clip marker" $(VECTOR_CASES_OUT)/no_clip_edge.log
	! $(PYTHON) model/check_vectors.py --fresh tests/cases/model/confident_corrupt_llr
	$(MAKE) --no-print-directory -C tb/unit/llr edges selftest
	mkdir -p $(CLOCK_CASES_OUT)
	$(PYTHON) scripts/check_clock.py tests/cases/clock_sinks_good.txt
	mkdir -p $(VECTOR_CASES_OUT)/../power
	! $(PYTHON) scripts/power_table.py tests/cases/power_instances_bad.tsv --out $(VECTOR_CASES_OUT)/../power/bad.rst \
	    2> $(VECTOR_CASES_OUT)/../power/bad.log
	grep -q "power_instances_bad.tsv:4: unread line" $(VECTOR_CASES_OUT)/../power/bad.log
	$(PYTHON) scripts/power_table.py tests/cases/power_instances_good.tsv --out $(VECTOR_CASES_OUT)/../power/good.rst \
	    > $(VECTOR_CASES_OUT)/../power/good.log
	grep -q "^power 3.50 mW, macros 1.20 mW, standard cells 2.30 mW$$" $(VECTOR_CASES_OUT)/../power/good.log
	! $(PYTHON) scripts/check_clock.py tests/cases/clock_sinks_bad.txt > $(CLOCK_CASES_OUT)/bad.log
	grep -q "slow: insertion 357.8 ps over 350" $(CLOCK_CASES_OUT)/bad.log
	grep -q "slow: skew 97.9 ps over 80" $(CLOCK_CASES_OUT)/bad.log
	grep -q "slow: port register .* +25.8 ps from the mean" $(CLOCK_CASES_OUT)/bad.log
	! $(PYTHON) scripts/check_clock.py tests/cases/clock_sinks_gate_sink.txt > $(CLOCK_CASES_OUT)/gate_sink.log
	grep -q "1 clock gate pins counted as sinks, such as u_scheduler.u_gate_noise_0.u_cell/CLK" \
	    $(CLOCK_CASES_OUT)/gate_sink.log
	mkdir -p $(COMPLIANCE_OUT)
	! $(PYTHON) scripts/check_compliance.py tests/cases/compliance_bad.v > $(COMPLIANCE_OUT)/bad.log
	grep -q "FAIL: 4 banned instances" $(COMPLIANCE_OUT)/bad.log
	$(PYTHON) scripts/check_compliance.py tests/cases/compliance_good.v
	! $(PYTHON) scripts/check_compliance.py tests/cases/compliance_gate_slvt.v > $(COMPLIANCE_OUT)/gate_slvt.log
	grep -q "ICGx1_ASAP7_75t_SL *function *1  SLVT flop, latch or clock gate" $(COMPLIANCE_OUT)/gate_slvt.log
	grep -q "^clock gates *2 (fine 1, unit 1, other 0; LVT 1, SLVT 1)" $(COMPLIANCE_OUT)/gate_slvt.log
	mkdir -p $(SPARE_CASES_OUT)
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan_bad.mk \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def --lef $(CELL_LEFS) \
	    > $(SPARE_CASES_OUT)/floorplan_bad.log
	grep -q "^FAIL  spare settings  *no spare settings" $(SPARE_CASES_OUT)/floorplan_bad.log
	$(PYTHON) scripts/check_floorplan.py --config tests/cases/spares.mk --floorplan tests/cases/spares_good.def \
	    --placed tests/cases/spares_good.def --final tests/cases/spares_good.def \
	    --spare-list tests/cases/spares_good.txt --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/spares_good.log; test $$? -eq 1
	! grep -E "^FAIL  (spare|scan enable)" $(SPARE_CASES_OUT)/spares_good.log
	test $$(grep -c "^PASS  spare" $(SPARE_CASES_OUT)/spares_good.log) -eq 21
	grep -q "^PASS  spare leaf reach  *2 modules within 12 um of 2 ungated leaf nets" $(SPARE_CASES_OUT)/spares_good.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/spares.mk --floorplan tests/cases/spares_good.def \
	    --placed tests/cases/spares_good.def --final tests/cases/spares_gated_leaf.def --lef $(CELL_LEFS) \
	    > $(SPARE_CASES_OUT)/spares_gated_leaf.log
	grep -q "^FAIL  spare leaf reach  *module 001 36.7 um from the nearest ungated leaf net clock_net" \
	    $(SPARE_CASES_OUT)/spares_gated_leaf.log
	$(PYTHON) scripts/check_floorplan.py --config tests/cases/macros_turned.mk --floorplan tests/cases/macros_turned.def \
	    --placed tests/cases/macros_turned.def --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/macros_turned.log; test $$? -eq 1
	! grep -E "^FAIL  (macro|pins face|pin edge|channel)" $(SPARE_CASES_OUT)/macros_turned.log
	grep -q "^PASS  pins face channels .*turned to their logic: u_prior_mean R0 and u_prior_prec R0" \
	    $(SPARE_CASES_OUT)/macros_turned.log
	$(PYTHON) scripts/check_floorplan.py --config tests/cases/macros_turned.mk --floorplan tests/cases/macros_stacked_gap.def \
	    --placed tests/cases/macros_stacked_gap.def --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/macros_stacked_gap.log; true
	grep -q "^PASS  macro keep-out  *abutted, stacked under 2.27 um" $(SPARE_CASES_OUT)/macros_stacked_gap.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/macros_turned.mk --floorplan tests/cases/macros_stacked_wide.def \
	    --placed tests/cases/macros_stacked_wide.def --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/macros_stacked_wide.log
	grep -q "^FAIL  macro keep-out  *u_post_mean.g_macro.u_macro 3.00 um above or below" $(SPARE_CASES_OUT)/macros_stacked_wide.log
	$(PYTHON) scripts/check_floorplan.py --config tests/cases/outline_frozen.mk --floorplan tests/cases/macros_turned.def \
	    --placed tests/cases/macros_turned.def --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/outline_frozen.log; true
	grep -q "^PASS  utilization  *.* at the core frozen at RTL freeze$$" $(SPARE_CASES_OUT)/outline_frozen.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/outline_moved.mk --floorplan tests/cases/macros_turned.def \
	    --placed tests/cases/macros_turned.def --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/outline_moved.log
	grep -q "^FAIL  utilization  *core 259.902 x 162.540 um, not the frozen 250.000 x 162.540 um$$" $(SPARE_CASES_OUT)/outline_moved.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/macros_unturned.mk --floorplan tests/cases/macros_turned.def \
	    --placed tests/cases/macros_turned.def --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/macros_unturned.log
	grep -q "^FAIL  macro orientation  *u_prior_mean.g_macro.u_macro R0, MY in the settings" \
	    $(SPARE_CASES_OUT)/macros_unturned.log
	grep -q "^FAIL  pins face channels  *u_prior_mean and u_prior_prec do not face each other" \
	    $(SPARE_CASES_OUT)/macros_unturned.log
	grep -q "^FAIL  scan chains .* for 9 chains" $(SPARE_CASES_OUT)/spares_good.log
	! grep -q "scan flops in no chain" $(SPARE_CASES_OUT)/spares_good.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/spares.mk --floorplan tests/cases/spares_bad.def \
	    --placed tests/cases/spares_bad.def --spare-list tests/cases/spares_bad.txt --lef $(CELL_LEFS) \
	    > $(SPARE_CASES_OUT)/spares_bad.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/spares.mk --floorplan tests/cases/spares_good.def \
	    --placed tests/cases/spares_good.def --final tests/cases/spares_bad_final.def --lef $(CELL_LEFS) \
	    > $(SPARE_CASES_OUT)/spares_bad_final.log
	$(PYTHON) scripts/check_floorplan.py --config tests/cases/spares.mk --floorplan tests/cases/spares_good.def \
	    --placed tests/cases/spares_good.def --final tests/cases/spares_used.def --spare-list tests/cases/spares_good.txt \
	    --used-spares tests/cases/spares_used.txt --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/spares_used.log; test $$? -eq 1
	! grep -E "^FAIL  (spare|used|scan enable)" $(SPARE_CASES_OUT)/spares_used.log
	test $$(grep -c "^PASS  used spare" $(SPARE_CASES_OUT)/spares_used.log) -eq 4
	grep -q "^PASS  spare reach .*reported and not judged" $(SPARE_CASES_OUT)/spares_used.log
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/spares.mk --floorplan tests/cases/spares_good.def \
	    --placed tests/cases/spares_good.def --final tests/cases/spares_used_bad.def \
	    --used-spares tests/cases/spares_used_bad.txt --lef $(CELL_LEFS) > $(SPARE_CASES_OUT)/spares_used_bad.log
	for case in spares_bad spares_bad_final spares_used_bad; do \
	    grep -v "^#" tests/cases/$$case.expect | while read -r line; do \
	        grep -qE -- "$$line" $(SPARE_CASES_OUT)/$$case.log || { echo "error: $$case.log lacks $$line"; exit 1; }; \
	    done || exit 1; \
	done
	$(PYTHON) scripts/scan_sim.py tests/cases/scan_spares.v --out $(SPARE_CASES_OUT)/scan_good --config tests/cases/spares.mk \
	    --chains "clk 1" --models $(SPARE_CASES_OUT)/asap7_cells.v --simulator "$(SIM_COMMAND)"
	$(PYTHON) scripts/scan_sim.py tests/cases/scan_spares.v --out $(SPARE_CASES_OUT)/scan_counted \
	    --chains "clk 1" --models $(SPARE_CASES_OUT)/asap7_cells.v --simulator "$(SIM_COMMAND)" --expect fail
	for case in renamed missing; do \
	    $(PYTHON) scripts/gate_netlist.py tests/cases/scan_spares.v --edits tests/cases/scan_spare_$$case.edit \
	        --out $(SPARE_CASES_OUT)/scan_$$case.v || exit 1; \
	    ! $(PYTHON) scripts/scan_sim.py $(SPARE_CASES_OUT)/scan_$$case.v --out $(SPARE_CASES_OUT)/scan_$$case \
	        --config tests/cases/spares.mk --chains "clk 1" --models $(SPARE_CASES_OUT)/asap7_cells.v \
	        --simulator "$(SIM_COMMAND)" > $(SPARE_CASES_OUT)/scan_$$case.log || exit 1; \
	done
	grep -q "error: chain 0: holds the spare spare_002_sdfhx1_0" $(SPARE_CASES_OUT)/scan_renamed.log
	grep -q "error: spare module 001 has no spare_001_sdfhx1_0" $(SPARE_CASES_OUT)/scan_missing.log
	for case in used used_enable; do \
	    $(PYTHON) scripts/gate_netlist.py tests/cases/scan_spares.v --edits tests/cases/scan_spare_$$case.edit \
	        --out $(SPARE_CASES_OUT)/scan_$$case.v || exit 1; \
	done
	$(PYTHON) scripts/scan_sim.py $(SPARE_CASES_OUT)/scan_used.v --out $(SPARE_CASES_OUT)/scan_used --config tests/cases/spares.mk \
	    --used-spares tests/cases/scan_spares_used.txt --chains "clk 1" --models $(SPARE_CASES_OUT)/asap7_cells.v \
	    --simulator "$(SIM_COMMAND)"
	! $(PYTHON) scripts/scan_sim.py $(SPARE_CASES_OUT)/scan_used_enable.v --out $(SPARE_CASES_OUT)/scan_used_enable \
	    --config tests/cases/spares.mk --used-spares tests/cases/scan_spares_used.txt --chains "clk 1" \
	    --models $(SPARE_CASES_OUT)/asap7_cells.v --simulator "$(SIM_COMMAND)" > $(SPARE_CASES_OUT)/scan_used_enable.log
	grep -q "error: spare_000_sdfhx1_0/SE on 'scan_en', not tied low" $(SPARE_CASES_OUT)/scan_used_enable.log
	mkdir -p $(SHIFT_POWER_OUT)/cases
	$(SHIFT_POWER) tests/cases/scan_spares.v --out $(SHIFT_POWER_OUT)/cases/good --models $(SPARE_CASES_OUT)/asap7_cells.v \
	    --simulator "$(SIM_COMMAND)" --config tests/cases/spares.mk --chains "clk 1" --clocks clk --cases \
	    --window-cycles 64 --margin-cycles 4 > $(SHIFT_POWER_OUT)/cases/good.log
	grep -q "^activity from the VCD on 52 pins, 0 unannotated (0.00%)$$" $(SHIFT_POWER_OUT)/cases/good.log
	! $(SHIFT_POWER) tests/cases/scan_spares.v --out $(SHIFT_POWER_OUT)/cases/scope --vcd tests/cases/shift_power_scope.vcd \
	    --clocks clk --cases > $(SHIFT_POWER_OUT)/cases/scope.log
	grep -q "^error: 52 of 52 pins (100.00%) have no activity from shift_power_tb/dut in the VCD" \
	    $(SHIFT_POWER_OUT)/cases/scope.log
	mkdir -p $(GATE_DUTY_OUT)/cases
	$(PYTHON) scripts/gate_duty.py tests/cases/gate_duty_bins.txt --log tests/cases/gate_duty_window.txt \
	    --out $(GATE_DUTY_OUT)/cases/duty.tsv
	grep -qP "^u_scheduler.u_gate_noise_0\tfine\t14\t42\t0.3333\t-$$" $(GATE_DUTY_OUT)/cases/duty.tsv
	! $(PYTHON) scripts/gate_duty.py tests/cases/gate_duty_bins.txt --log tests/cases/gate_duty_no_window.txt \
	    --out $(GATE_DUTY_OUT)/cases/no_window.tsv
	mkdir -p $(RESET_CASES_OUT)
	$(PYTHON) scripts/reset_sim.py tests/cases/reset_gated.v --out $(RESET_CASES_OUT)/good $(RESET_CASE_ARGUMENTS) \
	    > $(RESET_CASES_OUT)/good.log
	grep -q "^RESET X PASS  ready known for 512 clk cycles, 2 gated registers known" $(RESET_CASES_OUT)/good.log
	for case in removed enable; do \
	    $(PYTHON) scripts/gate_netlist.py tests/cases/reset_gated.v --edits tests/cases/reset_gated_$$case.edit \
	        --out $(RESET_CASES_OUT)/$$case.v || exit 1; \
	    $(PYTHON) scripts/reset_sim.py $(RESET_CASES_OUT)/$$case.v --out $(RESET_CASES_OUT)/$$case \
	        $(RESET_CASE_ARGUMENTS) --expect fail > $(RESET_CASES_OUT)/$$case.log || exit 1; \
	done
	grep -q "^unknown  gated register count\[1\]" $(RESET_CASES_OUT)/removed.log
	grep -q "^gated registers with a reset: 2, 2 unknown after reset" $(RESET_CASES_OUT)/enable.log
	rm -rf $(COMPLIANCE_OUT)/cases && mkdir -p $(COMPLIANCE_OUT)/cases
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_unparsed.v --work $(COMPLIANCE_OUT)/cases \
	    --out $(COMPLIANCE_OUT)/cases/unparsed.rst > $(COMPLIANCE_OUT)/cases/unparsed.log; \
	    status=$$?; cat $(COMPLIANCE_OUT)/cases/unparsed.log; test $$status -eq 1
	grep -q "placement: error: .*unparsed statement" $(COMPLIANCE_OUT)/cases/unparsed.log
	test ! -f $(COMPLIANCE_OUT)/cases/unparsed.rst
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage eco=tests/cases/missing_eco.odb --work $(COMPLIANCE_OUT)/cases \
	    --out $(COMPLIANCE_OUT)/cases/missing.rst > $(COMPLIANCE_OUT)/cases/missing.log; \
	    status=$$?; cat $(COMPLIANCE_OUT)/cases/missing.log; test $$status -eq 1
	grep -q "eco: no file tests/cases/missing_eco.odb" $(COMPLIANCE_OUT)/cases/missing.log
	! $(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_bad.v \
	    --work $(COMPLIANCE_OUT)/cases --out $(COMPLIANCE_OUT)/cases/banned.rst > $(COMPLIANCE_OUT)/cases/banned.log
	grep -q "FAIL: synthesis: 4 banned instances" $(COMPLIANCE_OUT)/cases/banned.log
	! $(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_gate_slvt.v --work $(COMPLIANCE_OUT)/cases \
	    --out $(COMPLIANCE_OUT)/cases/gate_slvt.rst > $(COMPLIANCE_OUT)/cases/gate_slvt.log
	grep -q "^placement .* gates 2 (1 fine)  banned 1  fail" $(COMPLIANCE_OUT)/cases/gate_slvt.log
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --optional eco=tests/cases/missing_eco.odb --work $(COMPLIANCE_OUT)/cases --out $(COMPLIANCE_OUT)/cases/good.rst
	! $(PYTHON) scripts/check_compliance.py tests/cases/compliance_spare_banned.v > $(COMPLIANCE_OUT)/cases/spare_banned.log
	grep -q "SDFHx1_ASAP7_75t_SL *spare *1" $(COMPLIANCE_OUT)/cases/spare_banned.log
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_spare_banned.v --work $(COMPLIANCE_OUT)/cases \
	    --out $(COMPLIANCE_OUT)/cases/spare_banned.rst > $(COMPLIANCE_OUT)/cases/spare_banned_table.log; \
	    status=$$?; cat $(COMPLIANCE_OUT)/cases/spare_banned_table.log; test $$status -eq 1
	grep -q "placement: 1 banned instances, 1 of them spare cells" $(COMPLIANCE_OUT)/cases/spare_banned_table.log
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_spare_placed.v --stage cts=tests/cases/compliance_spare_lost.v \
	    --work $(COMPLIANCE_OUT)/cases --out $(COMPLIANCE_OUT)/cases/spare_lost.rst \
	    > $(COMPLIANCE_OUT)/cases/spare_lost.log; status=$$?; cat $(COMPLIANCE_OUT)/cases/spare_lost.log; test $$status -eq 1
	grep -q "cts: spare cells differ from those of placement: NOR2x1_ASAP7_75t_L 1 to 0" $(COMPLIANCE_OUT)/cases/spare_lost.log
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_spare_placed.v --stage final=tests/cases/compliance_spare_placed.v \
	    --work $(COMPLIANCE_OUT)/cases --out $(COMPLIANCE_OUT)/cases/spare_good.rst
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_spare_placed.v --stage fix=tests/cases/compliance_spare_used.v \
	    --work $(COMPLIANCE_OUT)/cases --out $(COMPLIANCE_OUT)/cases/fix.rst
	grep -q "^Metal-only fix  compliance_spare_used.v .* pass$$" $(COMPLIANCE_OUT)/cases/fix.rst
	$(PYTHON) scripts/compliance_table.py --stage synthesis=tests/cases/compliance_good.v \
	    --stage placement=tests/cases/compliance_spare_placed.v --stage fix=tests/cases/compliance_fix_banned.v \
	    --work $(COMPLIANCE_OUT)/cases --out $(COMPLIANCE_OUT)/cases/fix_banned.rst \
	    > $(COMPLIANCE_OUT)/cases/fix_banned.log; status=$$?; cat $(COMPLIANCE_OUT)/cases/fix_banned.log; test $$status -eq 1
	grep -q "FAIL: fix: 1 banned instances, 0 of them spare cells" $(COMPLIANCE_OUT)/cases/fix_banned.log
	! $(PYTHON) scripts/spare_list.py tests/cases/spare_misnamed.def --lef $(CELL_LEFS) \
	    --out $(COMPLIANCE_OUT)/cases/spare_misnamed.v 2> $(COMPLIANCE_OUT)/cases/spare_misnamed.log
	grep -q "spare_01_nand2x1_0 is not named" $(COMPLIANCE_OUT)/cases/spare_misnamed.log
	$(PYTHON) scripts/spare_list.py tests/cases/spare_modules.def --lef $(CELL_LEFS) --out $(COMPLIANCE_OUT)/cases/spare_modules.v
	$(PYTHON) scripts/spare_list.py tests/cases/spare_modules.def --lef $(CELL_LEFS) \
	    --used-spares tests/cases/spare_modules_used.txt --out $(COMPLIANCE_OUT)/cases/spare_modules_used.v
	grep -q "^//   used spare_001_nand2x1_0 *marker gate$$" $(COMPLIANCE_OUT)/cases/spare_modules_used.v
	! $(PYTHON) scripts/spare_list.py tests/cases/spare_modules.def --lef $(CELL_LEFS) \
	    --used-spares tests/cases/spare_modules_used_bad.txt --out $(COMPLIANCE_OUT)/cases/spare_modules_used_bad.v \
	    2> $(COMPLIANCE_OUT)/cases/spare_modules_used_bad.log
	grep -q "used spare spare_005_invx2_0 is not in" $(COMPLIANCE_OUT)/cases/spare_modules_used_bad.log

# The function checks take half the threads beside the flow through
# placement and its checks, and print their log when both have ended
CI_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_LOG     := build/ci
ci:
	mkdir -p $(CI_LOG)
	$(MAKE) --no-print-directory check-bench THREADS=$(CI_THREADS) > $(CI_LOG)/check_bench.log 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-layout THREADS=$(CI_THREADS) || status=1; \
	wait $$bench || { echo "error: make check-bench failed" >&2; status=1; }; \
	cat $(CI_LOG)/check_bench.log; \
	exit $$status

ci-layout: test-checks mutant-invariants place equiv early compliance-placed check-floorplan

# ---------------------------------------------------------------------------
# Equivalence and gate simulation
# ---------------------------------------------------------------------------

.PHONY: equiv equiv-bad scan-sim reset-sim

EQUIV_OUT           := build/equiv
SCAN_SIM_OUT        := build/scan_sim
RESET_SIM_OUT       := build/reset_sim
PLACED_NETLIST      := $(RESULTS)/3_place.v
FINAL_NETLIST       := $(ECO_RESULTS)/6_final.v
MACRO_MODELS        := $(foreach macro,$(MACRO_NAMES),rtl/macros/$(macro).sv)
MACRO_LIBS          := $(foreach macro,$(MACRO_NAMES),$(KIT)/lib/NLDM/$(macro).lib)
EQUIV_STAGES        := $(EQUIV_OUT)/synth/stages
SLOW_LIBS            = $(wildcard $(LIB_OUT)/NLDM/*_LVT_SS_*) $(wildcard $(LIB_OUT)/NLDM/*_SLVT_SS_*)
SCAN_CHAINS         := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
# scan_out shows the last flip-flop of each chain, test data and not control, so it is not judged
CONTROL_OUTPUTS     := gram_tready llr_tvalid llr_tlast ring_out_valid ring_out_first
EQUIV_BUDGET        ?= 900
EQUIV_ARGUMENTS      = --top $(DESIGN) --rtl "$(RTL_FILES)" --libs "$(SLOW_LIBS)" --macro-libs "$(MACRO_LIBS)" \
                       --stages $(EQUIV_STAGES) --threads $(THREADS) --budget $(EQUIV_BUDGET)
SCAN_SIM_ARGUMENTS   = --chains "$(SCAN_CHAINS)" --models $(SCAN_SIM_OUT)/asap7_cells.v $(MACRO_MODELS) \
                       --simulator "$(SIM_COMMAND)" --config flow/config.mk \
                       $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES))
RESET_SIM_ARGUMENTS  = --outputs $(CONTROL_OUTPUTS) --models $(RESET_SIM_OUT)/asap7_cells.v $(MACRO_MODELS) \
                       --simulator "$(SIM_COMMAND)" --rtl $(RTL_FILES)

# Synthesis runs again for its inner stages, which guide the proof; the same
# inputs give the same netlist. Only a proof passes: a difference, no answer
# or a refused input fails.
equiv: tools-equiv
	rm -rf $(EQUIV_OUT)/synth
	mkdir -p $(EQUIV_OUT)
	$(MAKE) --no-print-directory $(EQUIV_OUT)/synth/$(DESIGN).v SYNTH_OUT=$(EQUIV_OUT)/synth \
	    NETLIST=$(EQUIV_OUT)/synth/$(DESIGN).v SYNTH_STAGES=$(EQUIV_STAGES) > $(EQUIV_OUT)/synth.log 2>&1 \
	    || (tail -20 $(EQUIV_OUT)/synth.log; exit 1)
	cmp -s $(EQUIV_OUT)/synth/$(DESIGN).v $(NETLIST) \
	    || echo "note: the stages belong to a netlist other than $(NETLIST)"
	$(EQUIV_RUN) --odb $(PLACED) --out $(EQUIV_OUT)/placed $(EQUIV_ARGUMENTS)

# A copy of the netlist that equiv wrote, with one gate of another function, must end as a difference (exit 1)
equiv-bad: tools-equiv
	mkdir -p $(EQUIV_OUT)/swapped_gate
	$(PYTHON) scripts/gate_netlist.py $(EQUIV_OUT)/placed/in/$(DESIGN).v --edits tests/cases/equiv_swapped_gate.edit \
	    --out $(EQUIV_OUT)/swapped_gate/$(DESIGN).v
	$(EQUIV_RUN) --netlist $(EQUIV_OUT)/swapped_gate/$(DESIGN).v --out $(EQUIV_OUT)/swapped_gate $(EQUIV_ARGUMENTS); \
	    status=$$?; test $$status -eq 1 || (echo "error: the bad case ended with exit $$status, not 1"; exit 1)

# The kit's cell models are for its RVT cells; the LVT and SLVT cells have the same functions.
build/%/asap7_cells.v: $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v)
	mkdir -p $(@D)
	for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT)/verilog/stdcell/asap7sc7p5t_*.v $(KIT)/verilog/stdcell/empty.v; \
	done > $@

# The final netlist holds the hold buffers on the shift paths, and the bad
# case is cut from it. Every netlist runs, whatever the first one gives.
# The second bad case ties a unit gate's test enable low, so that its flops
# take no shift clock: the gates must pass the clock while scan_en is high.
scan-sim: tools-sim $(SCAN_SIM_OUT)/asap7_cells.v
	for case in swapped_inputs gate_test_enable; do \
	    mkdir -p $(SCAN_SIM_OUT)/$(CHECK_NAME)/$$case; \
	    $(PYTHON) scripts/gate_netlist.py $(CHECK_RESULTS)/6_final.v --edits tests/cases/scan_$$case.edit \
	        --out $(SCAN_SIM_OUT)/$(CHECK_NAME)/$$case/$(DESIGN).v || exit 1; \
	    $(PYTHON) scripts/scan_sim.py $(SCAN_SIM_OUT)/$(CHECK_NAME)/$$case/$(DESIGN).v \
	        --out $(SCAN_SIM_OUT)/$(CHECK_NAME)/$$case $(SCAN_SIM_ARGUMENTS) --expect fail || exit 1; \
	done
	status=0; \
	for pair in $(SCAN_NETLISTS); do \
	    $(PYTHON) scripts/scan_sim.py $${pair#*=} --out $(SCAN_SIM_OUT)/$(CHECK_NAME)/$${pair%%=*} \
	        $(SCAN_SIM_ARGUMENTS) || status=1; \
	done; exit $$status

# Every netlist runs, whatever the first one gives
reset-sim: tools-sim $(RESET_SIM_OUT)/asap7_cells.v
	mkdir -p $(RESET_SIM_OUT)/$(CHECK_NAME)/reset_removed
	$(PYTHON) scripts/gate_netlist.py $(CHECK_NETLIST) --edits tests/cases/reset_removed.edit \
	    --out $(RESET_SIM_OUT)/$(CHECK_NAME)/reset_removed/$(DESIGN).v
	$(PYTHON) scripts/reset_sim.py $(RESET_SIM_OUT)/$(CHECK_NAME)/reset_removed/$(DESIGN).v \
	    --out $(RESET_SIM_OUT)/$(CHECK_NAME)/reset_removed $(RESET_SIM_ARGUMENTS) --expect fail
	status=0; \
	for pair in $(RESET_NETLISTS); do \
	    $(PYTHON) scripts/reset_sim.py $${pair#*=} --out $(RESET_SIM_OUT)/$(CHECK_NAME)/$${pair%%=*} \
	        $(RESET_SIM_ARGUMENTS) || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Clock gate duty on the workload
# ---------------------------------------------------------------------------

.PHONY: gate-duty

# The top-level bench, unchanged, with a monitor bound to every clock gate.
# The kit models its clock gate under the RVT name only, so the LVT gate runs
# on a renamed copy. The flops behind each gate are counted from the
# synthesized netlist where it exists.
GATE_DUTY_OUT   := build/gate_duty
GATE_DUTY_CELLS := $(GATE_DUTY_OUT)/asap7sc7p5t_SEQ_LVT.v
GATE_DUTY_BENCH := tb/epd_tb_ring_check.sv tb/epd_tb_stream_check.sv tb/benxi_epd_tb.sv tb/epd_gate_duty.sv

$(GATE_DUTY_CELLS): $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATE_DUTY_OUT)/obj/bench: $(GATE_DUTY_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(GATE_DUTY_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	    --Mdir $(GATE_DUTY_OUT)/obj --top-module benxi_epd_tb -o bench -Itb -Irtl \
	    $(GATE_DUTY_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(GATE_DUTY_BENCH) > $(GATE_DUTY_OUT)/build.log 2>&1 \
	    || (tail -20 $(GATE_DUTY_OUT)/build.log; exit 1)

gate-duty: $(GATE_DUTY_OUT)/obj/bench
	rm -f $(GATE_DUTY_OUT)/gate_duty.txt
	$(GATE_DUTY_OUT)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.943 \
	    +gate_duty=$(GATE_DUTY_OUT)/gate_duty.txt > $(GATE_DUTY_OUT)/workload.log 2>&1 \
	    || (tail -20 $(GATE_DUTY_OUT)/workload.log; exit 1)
	grep -E "^(SUMMARY|FIGURE workload)" $(GATE_DUTY_OUT)/workload.log
	$(PYTHON) scripts/gate_duty.py $(GATE_DUTY_OUT)/gate_duty.txt --log $(GATE_DUTY_OUT)/workload.log \
	    $(if $(wildcard $(NETLIST)),--netlist $(NETLIST)) --out $(GATE_DUTY_OUT)/duty.tsv

# ---------------------------------------------------------------------------
# Mutant proofs
# ---------------------------------------------------------------------------

.PHONY: mutant-proofs mutant-invariants test-mutant-property

MUTANT_CASES  ?= tests/cases/mutants/cases.txt
MUTANT_OUT    := build/mutants
MUTANT_BUDGET ?= 600

# Each mutant of the table is applied to a copy of the RTL and its unit is
# proved against the unchanged RTL, by the equivalence checker or by the
# model check of scripts/mutant_model_check.py where the checker was seen to
# end without an answer (tests/cases/mutants/open.txt keeps those runs). The
# killed mutant must end as a difference in every check; no answer fails.
# An invariant row proves on the unchanged unit an expression, or a property
# with its own monitor and assumptions, under which the mutant changes no
# output. A property row proves an assertion of the unchanged unit under the
# assumptions of its property files.
mutant-proofs: tools-equiv lib
	$(PYTHON) scripts/mutant_proofs.py $(MUTANT_CASES) --out $(MUTANT_OUT) --prover $(MUTANT_PROOF_RUN) \
	    --libs "$(SLOW_LIBS)" --dont-use $(LIB_OUT)/dont_use.txt --threads $(THREADS) --budget $(MUTANT_BUDGET) \
	    $(if $(MUTANTS),--only $(MUTANTS)) $(if $(MUTANT_CHECK),--check $(MUTANT_CHECK))

# The invariant rows take seconds, so CI runs them
mutant-invariants: lib
	$(MAKE) --no-print-directory mutant-proofs MUTANT_CHECK=invariant

# Mutant 22's property with result_taken left free is refuted, and a missing
# property is no answer
MUTANT_CASES_OUT := build/test_checks/mutants

test-mutant-property:
	mkdir -p $(MUTANT_CASES_OUT)
	$(PYTHON) scripts/mutant_model_check.py --out $(MUTANT_CASES_OUT)/022_untaken --top epd_cmac_lane \
	    --golden "$(RTL_FILES)" --mutant "$(RTL_FILES)" --invariant tests/cases/mutants/022_untaken.property \
	    --budget $(MUTANT_BUDGET) > $(MUTANT_CASES_OUT)/022_untaken.log; test $$? -eq 1
	grep -q "differs: a reachable cycle breaks the invariant" $(MUTANT_CASES_OUT)/022_untaken.log
	$(PYTHON) scripts/mutant_model_check.py --out $(MUTANT_CASES_OUT)/missing --top epd_cmac_lane \
	    --golden "$(RTL_FILES)" --mutant "$(RTL_FILES)" --invariant tests/cases/mutants/missing.property \
	    > $(MUTANT_CASES_OUT)/missing.log; test $$? -eq 2
	grep -q "^error: FileNotFoundError" $(MUTANT_CASES_OUT)/missing.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-source test-handoff-checks

# The views come from this database and the GDS of the same name beside it
FINAL_ODB          ?= $(ECO_RESULTS)/6_final.odb
# The list of spares that a metal-only fix put to use, none in a base layout
HANDOFF_USED_SPARES ?=
FINAL_ODB_GDS       = $(FINAL_ODB:.odb=.gds)

HANDOFF            := build/handoff
HANDOFF_WORK       := $(HANDOFF)/work
HANDOFF_CORNERS    := ss ff
HANDOFF_MODES      := func shift
GDS_PYTHON         ?= $(or $(PYTHON_EXE),$(PYTHON))
TECH_LEF           := $(KIT)/lef/asap7_tech_1x_201209.lef
LIBRARY_GROUPS     := AO INVBUF OA SEQ SIMPLE
corner_libs         = $(foreach vt,LVT SLVT,$(foreach group,$(LIBRARY_GROUPS),\
                      $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(MACRO_LIBS)
HANDOFF_LIBS_ss     = $(call corner_libs,SS)
HANDOFF_LIBS_ff     = $(call corner_libs,FF)

HANDOFF_LEF        := $(HANDOFF)/$(DESIGN).lef
HANDOFF_NETLISTS   := $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v
HANDOFF_SPEFS      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS       := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS      := $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_NETLISTS) \
                      $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_READ_BACK  := $(foreach view,gds layout liberty $(HANDOFF_MODES),$(HANDOFF_WORK)/read_$(view).log)

HANDOFF_ENVIRONMENT = FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) THREADS=$(THREADS) \
                      HANDOFF_LIBS_ss="$(HANDOFF_LIBS_ss)" HANDOFF_LIBS_ff="$(HANDOFF_LIBS_ff)"

# Read-back commands; each call adds DESIGN and the files to read
READ_GDS            = $(GDS_PYTHON) scripts/read_back_gds.py --layer-map $(KIT)/KLayout/asap7.lyt
READ_LAYOUT         = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBERTY_FILES="$(HANDOFF_LIBS_ss)" \
                      openroad -no_init -exit scripts/read_back_layout.tcl
READ_LIBERTY        = LIBERTY_FILES="$(HANDOFF_LIBS_ss)" sta -no_init -exit scripts/read_back_liberty.tcl
READ_TIMING         = HANDOFF_LIBS_ss="$(HANDOFF_LIBS_ss)" HANDOFF_LIBS_ff="$(HANDOFF_LIBS_ff)" \
                      sta -threads $(THREADS) -no_init -exit scripts/read_back_timing.tcl
SPARE_PREFIX       := $(shell sed -n 's/^export SPARE_PREFIX *= *//p' flow/config.mk)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READ_BACK)
	@ls -l $(HANDOFF_VIEWS)
	@grep -h "^read back" $(HANDOFF_READ_BACK)

# The flow is not run from here: a missing final file stops the hand-off.
handoff-source:
	@for file in $(FINAL_ODB) $(FINAL_ODB_GDS); do \
	    test -f $$file || { echo "error: $$file is missing. The hand-off views are built from the final database that make gds writes, or from the one that FINAL_ODB names." >&2; exit 1; }; \
	done

# The file changes only when FINAL_ODB names another database, which then
# rebuilds the views even if that database is older than them.
$(HANDOFF_WORK)/final_odb.txt: handoff-source
	mkdir -p $(HANDOFF_WORK)
	echo $(abspath $(FINAL_ODB)) | cmp -s - $@ || echo $(abspath $(FINAL_ODB)) > $@

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_WORK)/final_odb.txt $(FINAL_ODB_GDS) $(FINAL_ODB)
	cp $(FINAL_ODB_GDS) $@

# The netlist opens with the spare modules, each with its place and cells,
# and with the role of every spare that HANDOFF_USED_SPARES lists as in use.
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) &: $(FINAL_ODB) $(HANDOFF_WORK)/final_odb.txt \
                                                       flow/scripts/handoff_views.tcl $(FINAL_ODB:.odb=.def) \
                                                       scripts/spare_list.py $(HANDOFF_USED_SPARES) | tools-layout
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)
	$(PYTHON) scripts/spare_list.py $(FINAL_ODB:.odb=.def) --lef $(CELL_LEFS) \
	    $(if $(HANDOFF_USED_SPARES),--used-spares $(HANDOFF_USED_SPARES)) --out $(HANDOFF_WORK)/spare_modules.v
	$(HANDOFF_ENVIRONMENT) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" RCX_RULES=$(KIT)/rcx_patterns.rules \
	    $(LAYOUT_RUN) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/views.log; exit 1)
	cat $(HANDOFF_WORK)/spare_modules.v $(HANDOFF)/$(DESIGN).v > $(HANDOFF_WORK)/$(DESIGN).v
	mv $(HANDOFF_WORK)/$(DESIGN).v $(HANDOFF)/$(DESIGN).v

# Each mode's constraints are written out on the final netlist, with the port
# delays' reference pins found, so that they read without the sign-off helper.
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(FINAL_ODB) $(HANDOFF_SPEFS) \
                            flow/scripts/handoff_sdc.tcl flow/scripts/handoff_load.tcl | tools-layout
	rm -f $@
	$(HANDOFF_ENVIRONMENT) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC_SOURCE=$< HANDOFF_SDC=$@ \
	    $(LAYOUT_RUN) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)

# The models are written without the inputs' driving cell, which would count
# into every arc, and one corner a session, because with both corners loaded
# the fast model takes the slow clock-to-output.
$(HANDOFF_WORK)/timing_model.sdc: $(HANDOFF)/$(DESIGN)_func.sdc
	grep -v set_driving_cell $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/timing_model.sdc $(HANDOFF)/$(DESIGN)_%.spef $(FINAL_ODB) \
                            flow/scripts/handoff_model.tcl flow/scripts/handoff_load.tcl | tools-layout
	rm -f $@
	$(HANDOFF_ENVIRONMENT) HANDOFF_CORNERS=$* HANDOFF_SDC_SOURCE=$< HANDOFF_MODEL=$@ \
	    $(LAYOUT_RUN) flow/scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1)

# Read back
$(HANDOFF_WORK)/read_gds.log: $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LEF) scripts/read_back_gds.py
	$(READ_GDS) $< --lef $(HANDOFF_LEF) > $@.partial 2>&1 || (cat $@.partial; exit 1)
	mv $@.partial $@

$(HANDOFF_WORK)/read_layout.log: $(HANDOFF_LEF) $(HANDOFF)/$(DESIGN)_physical.v scripts/read_back_layout.tcl
	DESIGN=$(DESIGN) HANDOFF_LEF=$(HANDOFF_LEF) PHYSICAL_NETLIST=$(HANDOFF)/$(DESIGN)_physical.v \
	    $(READ_LAYOUT) > $@.partial 2>&1 || (tail -20 $@.partial; exit 1)
	mv $@.partial $@

$(HANDOFF_WORK)/read_liberty.log: $(HANDOFF_MODELS) $(HANDOFF)/$(DESIGN).v scripts/read_back_liberty.tcl
	DESIGN=$(DESIGN) NETLIST=$(HANDOFF)/$(DESIGN).v MODELS="$(HANDOFF_MODELS)" \
	    $(READ_LIBERTY) > $@.partial 2>&1 || (tail -20 $@.partial; exit 1)
	mv $@.partial $@

$(HANDOFF_WORK)/read_%.log: $(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEFS) scripts/read_back_timing.tcl \
                            $(HANDOFF_USED_SPARES)
	DESIGN=$(DESIGN) NETLIST=$(HANDOFF)/$(DESIGN).v SDC=$< HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	    SPARE_PREFIX=$(SPARE_PREFIX) USED_SPARES=$(HANDOFF_USED_SPARES) $(READ_TIMING) > $@.partial 2>&1 \
	    || (tail -20 $@.partial; exit 1)
	mv $@.partial $@

# Each read-back is seen failing on a small block whose views are wrong
HANDOFF_CASES_OUT := build/test_checks

test-handoff-checks:
	mkdir -p $(HANDOFF_CASES_OUT)
	! $(READ_GDS) tests/cases/handoff_bad_labels.gds.txt --lef tests/cases/handoff_bad.lef \
	    > $(HANDOFF_CASES_OUT)/read_gds.log 2>&1
	grep -q "pin y has no label" $(HANDOFF_CASES_OUT)/read_gds.log
	! DESIGN=handoff_case HANDOFF_LEF=tests/cases/handoff_bad.lef PHYSICAL_NETLIST=tests/cases/handoff_case_physical.v \
	    $(READ_LAYOUT) > $(HANDOFF_CASES_OUT)/read_layout.log 2>&1
	grep -q "no obstruction on M9" $(HANDOFF_CASES_OUT)/read_layout.log
	! DESIGN=handoff_case NETLIST=tests/cases/handoff_case.v MODELS=tests/cases/handoff_bad_model.lib \
	    $(READ_LIBERTY) > $(HANDOFF_CASES_OUT)/read_liberty.log 2>&1
	grep -q "port t is missing" $(HANDOFF_CASES_OUT)/read_liberty.log
	! DESIGN=handoff_case NETLIST=tests/cases/handoff_case.v SDC=tests/cases/handoff_bad_func.sdc HANDOFF_CORNERS=ss \
	    $(READ_TIMING) > $(HANDOFF_CASES_OUT)/read_timing.log 2>&1
	grep -q "read_sdc: .*missing_reg/CLK" $(HANDOFF_CASES_OUT)/read_timing.log
	DESIGN=handoff_spares NETLIST=tests/cases/handoff_spares.v SDC=tests/cases/handoff_spares.sdc HANDOFF_CORNERS=ss \
	    HANDOFF_SPEF_ss=tests/cases/handoff_spares.spef SPARE_PREFIX=spare_ \
	    $(READ_TIMING) > $(HANDOFF_CASES_OUT)/read_spares.log 2>&1
	grep -q "every register clocked but 1 spare flops" $(HANDOFF_CASES_OUT)/read_spares.log
	! DESIGN=handoff_spares NETLIST=tests/cases/handoff_spares.v SDC=tests/cases/handoff_spares.sdc HANDOFF_CORNERS=ss \
	    HANDOFF_SPEF_ss=tests/cases/handoff_spares.spef SPARE_PREFIX= \
	    $(READ_TIMING) > $(HANDOFF_CASES_OUT)/read_spares_counted.log 2>&1
	grep -q "unclocked: spare_000_sdfhx1_0/CLK" $(HANDOFF_CASES_OUT)/read_spares_counted.log
	! DESIGN=handoff_spares NETLIST=tests/cases/handoff_unclocked.v SDC=tests/cases/handoff_spares.sdc HANDOFF_CORNERS=ss \
	    HANDOFF_SPEF_ss=tests/cases/handoff_spares.spef SPARE_PREFIX=spare_ \
	    $(READ_TIMING) > $(HANDOFF_CASES_OUT)/read_unclocked.log 2>&1
	grep -q "unclocked: held_reg/CLK" $(HANDOFF_CASES_OUT)/read_unclocked.log
	! DESIGN=handoff_spares NETLIST=tests/cases/handoff_spares.v SDC=tests/cases/handoff_spares.sdc HANDOFF_CORNERS=ss \
	    HANDOFF_SPEF_ss=tests/cases/handoff_spares.spef SPARE_PREFIX=spare_ USED_SPARES=tests/cases/handoff_spares_used.txt \
	    $(READ_TIMING) > $(HANDOFF_CASES_OUT)/read_used_unclocked.log 2>&1
	grep -q "unclocked: spare_000_sdfhx1_0/CLK, a spare that a fix uses" $(HANDOFF_CASES_OUT)/read_used_unclocked.log
	DESIGN=handoff_spares NETLIST=tests/cases/handoff_spares_used.v SDC=tests/cases/handoff_spares.sdc HANDOFF_CORNERS=ss \
	    HANDOFF_SPEF_ss=tests/cases/handoff_spares_used.spef SPARE_PREFIX=spare_ USED_SPARES=tests/cases/handoff_spares_used.txt \
	    $(READ_TIMING) > $(HANDOFF_CASES_OUT)/read_used.log 2>&1
	grep -q "every register clocked but 0 spare flops and 1 spares in use" $(HANDOFF_CASES_OUT)/read_used.log

clean:
	rm -rf $(FLOW_OUT) $(LIB_OUT) $(HANDOFF)
