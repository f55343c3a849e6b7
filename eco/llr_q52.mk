# ---------------------------------------------------------------------------
# llr_q52.mk  Release 1.2 ECO: LLR fields in Q5.2
# ---------------------------------------------------------------------------

LLR_Q52          := build/llr_q52
LLR_Q52_SOURCE   := $(LLR_Q52)/source
LLR_Q52_PATCH    := eco/llr_q52.patch
LLR_Q52_NETLIST  := $(LLR_Q52)/synth/$(DESIGN).v
LLR_Q52_CONE     := $(LLR_Q52)/cone.txt
LLR_Q52_MAKE      = $(LAYOUT_MAKE) FLOW_VARIANT=llr_q52
LLR_Q52_RESULTS  := $(FLOW_OUT)/results/asap7/$(DESIGN)/llr_q52
LLR_Q52_REPORTS  := $(FLOW_OUT)/reports/asap7/$(DESIGN)/llr_q52
LLR_Q52_FINAL    := $(LLR_Q52_RESULTS)/6_final.def
LLR_Q52_GDS      := $(LLR_Q52_RESULTS)/6_final.gds
LLR_Q52_CONFIG   := signoff/$(DESIGN)_llr_q52.toml

.PHONY: llr-q52-source llr-q52-synth llr-q52-cone llr-q52-eco llr-q52 llr-q52-frozen llr-q52-checks llr-q52-bench test-eco-checks

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The copy holds every file that the patch or a bench run can read. A patch
# that needs fuzz or leaves a reject stops the build.
LLR_Q52_COPIED := design.json rtl tb model tests/cases

$(LLR_Q52)/source.stamp: $(LLR_Q52_PATCH) eco/copy_design.py $(shell git ls-files $(LLR_Q52_COPIED) 2>/dev/null)
	rm -rf $(LLR_Q52_SOURCE)
	mkdir -p $(LLR_Q52_SOURCE)/tests
	cp -r design.json rtl tb model $(LLR_Q52_SOURCE)/
	cp -r tests/cases $(LLR_Q52_SOURCE)/tests/
	patch -p1 -d $(LLR_Q52_SOURCE) --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $(LLR_Q52_PATCH) > $(LLR_Q52)/patch.log 2>&1 \
	    || (cat $(LLR_Q52)/patch.log; echo "error: $(LLR_Q52_PATCH) does not apply cleanly" >&2; exit 1)
	cat $(LLR_Q52)/patch.log
	$(PYTHON) eco/copy_design.py $(LLR_Q52_SOURCE)/design.json --root $(LLR_Q52_SOURCE) --out $(LLR_Q52)/design.json
	touch $@

llr-q52-source: $(LLR_Q52)/source.stamp

# ---------------------------------------------------------------------------
# Synthesis with the release's script, and the changed cones
# ---------------------------------------------------------------------------

LLR_Q52_RTL = $(addprefix $(LLR_Q52_SOURCE)/,$(shell cd $(LLR_Q52_SOURCE) 2>/dev/null && $(PYTHON) $(CURDIR)/scripts/rtl_files.py))

# The release's synthesis rule runs on the copy's RTL in a make of its own
ifneq ($(NETLIST),$(LLR_Q52_NETLIST))
$(LLR_Q52_NETLIST): $(LLR_Q52)/source.stamp constraints/benxi_epd_func.sdc tools/synth.tcl $(LIB_OUT)/dont_use.txt
	$(MAKE) --no-print-directory $@ NETLIST=$@ SYNTH_OUT=$(LLR_Q52)/synth RTL_FILES="$(LLR_Q52_RTL)"
endif

llr-q52-synth: tools $(LLR_Q52_NETLIST)

CONE_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

$(LLR_Q52_CONE): $(NETLIST) $(LLR_Q52_NETLIST) eco/cone.py
	$(PYTHON) eco/cone.py --old $(NETLIST) --new $(LLR_Q52_NETLIST) --lib $(CONE_LIBS) --prefix llr_q52 \
	    --out $@ | tee $(LLR_Q52)/cone.log

llr-q52-cone: $(LLR_Q52_CONE)

# ---------------------------------------------------------------------------
# ECO on release 1.1's final database, final report and GDS
# ---------------------------------------------------------------------------

$(LLR_Q52_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(LLR_Q52_CONE) eco/functional_eco.tcl
	$(LLR_Q52_MAKE) run RUN_SCRIPT=eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco \
	    ECO_START_VARIANT=eco ECO_CONE=$(abspath $(LLR_Q52_CONE))

llr-q52-eco: gds
	$(MAKE) --no-print-directory $(LLR_Q52_RESULTS)/6_1_fill.odb
	cat $(LLR_Q52_REPORTS)/5_5_functional_eco.rpt

$(LLR_Q52_FINAL): $(LLR_Q52_RESULTS)/6_1_fill.odb
	$(LLR_Q52_MAKE) do-6_report
	cp $(LLR_Q52_RESULTS)/6_1_fill.sdc $(LLR_Q52_RESULTS)/6_final.sdc

$(LLR_Q52_GDS): $(LLR_Q52_FINAL)
	$(LLR_Q52_MAKE) do-gds

llr-q52: llr-q52-eco
	$(MAKE) --no-print-directory $(LLR_Q52_GDS)
	cat $(LLR_Q52_REPORTS)/6_final_timing.rpt
	$(PYTHON) scripts/check_compliance.py $(LLR_Q52_FINAL)

# The [frozen] except list of the ECO's sign-off configuration (generated, committed)
llr-q52-frozen:
	$(PYTHON) eco/frozen_except.py $(LLR_Q52_REPORTS)/5_5_functional_eco_changes.txt --config $(LLR_Q52_CONFIG)

# ---------------------------------------------------------------------------
# Own checks and benches of the ECO
# ---------------------------------------------------------------------------

# The ECO keeps release 1.1's placement outside its cones, so the floorplan
# check reads the ECO's final layout, and scan shift runs on its final netlist.
LLR_Q52_CHECK = CHECK_NAME=$(DESIGN)_llr_q52 CHECK_CONFIG=$(LLR_Q52_CONFIG) CHECK_RESULTS=$(LLR_Q52_RESULTS) \
                CHECK_REPORTS=$(LLR_Q52_REPORTS) CHECK_NETLIST=$(LLR_Q52_NETLIST) CHECK_PLACED=$(LLR_Q52_FINAL) \
                SCAN_NETLISTS="final=$(LLR_Q52_RESULTS)/6_final.v" \
                RESET_NETLISTS="synth=$(LLR_Q52_NETLIST) final=$(LLR_Q52_RESULTS)/6_final.v"

llr-q52-checks:
	$(MAKE) --no-print-directory own-checks $(LLR_Q52_CHECK)

# The patched bench on the patched copy; its failure on the released RTL is a
# fault of the ECO's sign-off configuration
llr-q52-bench: llr-q52-source
	$(SIGNOFF) run $(LLR_Q52_CONFIG) --only lock,design,bench --out build/signoff/llr_q52_bench

# ---------------------------------------------------------------------------
# Bad cases of the ECO's own scripts
# ---------------------------------------------------------------------------

ECO_CASES_OUT := build/test_checks/eco

# A patch that needs fuzz stops the copy; the cone search fails where nothing
# changed and where the registers differ, and finds the one changed cone.
test-eco-checks: lib
	rm -rf $(ECO_CASES_OUT) && mkdir -p $(ECO_CASES_OUT)
	! $(MAKE) --no-print-directory llr-q52-source LLR_Q52_PATCH=tests/cases/llr_q52_stale.patch \
	    LLR_Q52=$(ECO_CASES_OUT)/stale > $(ECO_CASES_OUT)/stale.log 2>&1
	grep -q "llr_q52_stale.patch does not apply cleanly" $(ECO_CASES_OUT)/stale.log
	! $(PYTHON) eco/cone.py --old tests/cases/cone_old.v --new tests/cases/cone_old.v --lib $(SLOW_LIBS) \
	    --out $(ECO_CASES_OUT)/same.txt > $(ECO_CASES_OUT)/same.log 2>&1
	grep -q "no register input or output port differs" $(ECO_CASES_OUT)/same.log
	! $(PYTHON) eco/cone.py --old tests/cases/cone_old.v --new tests/cases/cone_renamed.v --lib $(SLOW_LIBS) \
	    --out $(ECO_CASES_OUT)/renamed.txt > $(ECO_CASES_OUT)/renamed.log 2>&1
	grep -q "the netlists' registers differ" $(ECO_CASES_OUT)/renamed.log
	$(PYTHON) eco/cone.py --old tests/cases/cone_old.v --new tests/cases/cone_new.v --lib $(SLOW_LIBS) \
	    --out $(ECO_CASES_OUT)/changed.txt
	grep -qx 'root u_unit.changed$$_DFF_P_ D new:eco_net_0' $(ECO_CASES_OUT)/changed.txt
	test $$(grep -c '^root' $(ECO_CASES_OUT)/changed.txt) -eq 1
