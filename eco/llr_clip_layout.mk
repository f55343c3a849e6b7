# ---------------------------------------------------------------------------
# llr_clip_layout.mk  Release 2.1 metal-only ECO on release 2.0's layout
# ---------------------------------------------------------------------------

LLR_CLIP_MAKE      = $(LAYOUT_MAKE) FLOW_VARIANT=llr_clip
LLR_CLIP_RESULTS  := $(FLOW_OUT)/results/asap7/$(DESIGN)/llr_clip
LLR_CLIP_REPORTS  := $(FLOW_OUT)/reports/asap7/$(DESIGN)/llr_clip
LLR_CLIP_FINAL    := $(LLR_CLIP_RESULTS)/6_final.def
LLR_CLIP_GDS      := $(LLR_CLIP_RESULTS)/6_final.gds
LLR_CLIP_USED     := $(LLR_CLIP_RESULTS)/used_spares.txt
LLR_CLIP_LOGIC    := eco/llr_clip_query.tcl eco/llr_clip_logic.tcl

# Estimated hold at the store's bit 54 that the spare buffers must reach (ps)
LLR_CLIP_HOLD_TARGET      ?= 15
LLR_CLIP_HOLD_BUFFERS_MAX ?= 6

.PHONY: llr-clip-eco llr-clip llr-clip-patched

# The same logic patched into release 2.0's synthesized netlist, with new
# cells in place of the spares, is the reference netlist of the ECO's
# equivalence check. Synthesis of the patched RTL restructures the
# multipliers of every unit, which the check cannot prove equal.
LLR_CLIP_PATCHED  := build/llr_clip/patched/$(DESIGN).v

$(LLR_CLIP_PATCHED): $(NETLIST) eco/llr_clip_netlist.tcl $(LLR_CLIP_LOGIC) | tools-layout
	mkdir -p $(@D)
	NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS)" NETLIST_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" NETLIST_IN=$(NETLIST) \
	    NETLIST_TOP=$(DESIGN) NETLIST_REGISTER=DFFHQNx1_ASAP7_75t_L NETLIST_OUT=$@ \
	    $(LAYOUT_RUN) eco/llr_clip_netlist.tcl > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; exit 1)
	grep -A20 "^Cells added" $(@D)/patch.log

llr-clip-patched: synth $(LLR_CLIP_PATCHED)

# The ECO reads release 2.0's signed-off database, the output of its own ECO
# stage, and never runs that stage again.
$(LLR_CLIP_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb eco/llr_clip_eco.tcl $(LLR_CLIP_LOGIC) flow/scripts/stage_report.tcl
	$(LLR_CLIP_MAKE) run RUN_SCRIPT=eco/llr_clip_eco.tcl RUN_LOG_NAME_STEM=5_5_llr_clip_eco \
	    ECO_START_VARIANT=eco LLR_CLIP_HOLD_TARGET=$(LLR_CLIP_HOLD_TARGET) \
	    LLR_CLIP_HOLD_BUFFERS_MAX=$(LLR_CLIP_HOLD_BUFFERS_MAX)

llr-clip-eco: gds
	$(MAKE) --no-print-directory $(LLR_CLIP_RESULTS)/6_1_fill.odb
	cat $(LLR_CLIP_REPORTS)/5_5_llr_clip_eco.rpt

$(LLR_CLIP_FINAL): $(LLR_CLIP_RESULTS)/6_1_fill.odb
	$(LLR_CLIP_MAKE) do-6_report
	cp $(LLR_CLIP_RESULTS)/6_1_fill.sdc $(LLR_CLIP_RESULTS)/6_final.sdc

$(LLR_CLIP_GDS): $(LLR_CLIP_FINAL)
	$(LLR_CLIP_MAKE) do-gds

llr-clip: llr-clip-eco
	$(MAKE) --no-print-directory $(LLR_CLIP_GDS)
	cat $(LLR_CLIP_REPORTS)/6_final_timing.rpt
	$(PYTHON) scripts/check_compliance.py $(LLR_CLIP_FINAL)

# ---------------------------------------------------------------------------
# Own checks of the ECO
# ---------------------------------------------------------------------------

# The ECO keeps every cell of release 2.0, so the floorplan check holds its
# final DEF to release 2.0's placement, with the used spares as function.
LLR_CLIP_CHECK = CHECK_NAME=$(DESIGN)_llr_clip CHECK_CONFIG=$(LLR_CLIP_CONFIG) CHECK_RESULTS=$(LLR_CLIP_RESULTS) \
                 CHECK_REPORTS=$(LLR_CLIP_REPORTS) CHECK_NETLIST=$(LLR_CLIP_NETLIST) \
                 CHECK_USED_SPARES=$(LLR_CLIP_USED) \
                 SCAN_NETLISTS="final=$(LLR_CLIP_RESULTS)/6_final.v" \
                 RESET_NETLISTS="synth=$(LLR_CLIP_NETLIST) patched=$(LLR_CLIP_PATCHED) final=$(LLR_CLIP_RESULTS)/6_final.v"

.PHONY: llr-clip-checks ir-alignments-release ir-alignments-llr-clip llr-clip-map
llr-clip-checks:
	$(MAKE) --no-print-directory own-checks $(LLR_CLIP_CHECK)

ir-alignments-release:
	$(MAKE) --no-print-directory ir-alignments

ir-alignments-llr-clip:
	$(MAKE) --no-print-directory ir-alignments $(LLR_CLIP_CHECK)

# Picture of the used spares and the ECO's nets over the macros, with the
# other nets that the ECO rerouted in grey (generated, committed)
LLR_CLIP_MAP ?= doc/images/llr_clip_eco.png
llr-clip-map:
	$(PYTHON) scripts/eco_map.py $(LLR_CLIP_FINAL) --used $(LLR_CLIP_USED) --port 'llr_tdata[54]' \
	    --net 'u_llr_store._001_' --lef $(MACRO_LEFS) --out $(LLR_CLIP_MAP)

# The select search fails on release 2.0's netlist with the re select cut
LLR_CLIP_CASES_OUT := build/test_checks/llr_clip
.PHONY: test-llr-clip-eco
test-llr-clip-eco: synth
	mkdir -p $(LLR_CLIP_CASES_OUT)
	$(PYTHON) scripts/gate_netlist.py $(NETLIST) --edits tests/cases/llr_clip_select_cut.edit \
	    --out $(LLR_CLIP_CASES_OUT)/select_cut.v
	! NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS)" NETLIST_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	    NETLIST_IN=$(LLR_CLIP_CASES_OUT)/select_cut.v NETLIST_TOP=$(DESIGN) NETLIST_REGISTER=DFFHQNx1_ASAP7_75t_L \
	    NETLIST_OUT=$(LLR_CLIP_CASES_OUT)/select_cut_patched.v \
	    $(LAYOUT_RUN) eco/llr_clip_netlist.tcl > $(LLR_CLIP_CASES_OUT)/select_cut.log 2>&1
	grep -q "0 nets qualify as the re clamp select" $(LLR_CLIP_CASES_OUT)/select_cut.log
