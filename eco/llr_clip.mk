# ---------------------------------------------------------------------------
# llr_clip.mk  Release 2.1 sources: clip marker in llr_tdata[54]
# ---------------------------------------------------------------------------

LLR_CLIP         := build/llr_clip
LLR_CLIP_SOURCE  := $(LLR_CLIP)/source
LLR_CLIP_PATCH   := eco/llr_clip.patch
LLR_CLIP_NETLIST := $(LLR_CLIP)/synth/$(DESIGN).v
LLR_CLIP_CONFIG  := signoff/$(DESIGN)_llr_clip.toml

.PHONY: llr-clip-source llr-clip-synth llr-clip-bench llr-clip-bench-released llr-clip-unit test-llr-clip-checks

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The copy holds every file that the patch or a bench run can read. A patch
# that needs fuzz or leaves a reject stops the build.
LLR_CLIP_COPIED := design.json rtl tb model tests/cases

$(LLR_CLIP)/source.stamp: $(LLR_CLIP_PATCH) eco/copy_design.py $(shell git ls-files $(LLR_CLIP_COPIED) 2>/dev/null)
	rm -rf $(LLR_CLIP_SOURCE)
	mkdir -p $(LLR_CLIP_SOURCE)/tests
	cp -r design.json rtl tb model $(LLR_CLIP_SOURCE)/
	cp -r tests/cases $(LLR_CLIP_SOURCE)/tests/
	patch -p1 -d $(LLR_CLIP_SOURCE) --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $(LLR_CLIP_PATCH) > $(LLR_CLIP)/patch.log 2>&1 \
	    || (cat $(LLR_CLIP)/patch.log; echo "error: $(LLR_CLIP_PATCH) does not apply cleanly" >&2; exit 1)
	cat $(LLR_CLIP)/patch.log
	$(PYTHON) eco/copy_design.py $(LLR_CLIP_SOURCE)/design.json --root $(LLR_CLIP_SOURCE) --out $(LLR_CLIP)/design.json
	touch $@

llr-clip-source: $(LLR_CLIP)/source.stamp

# ---------------------------------------------------------------------------
# Synthesis with the release's own rule
# ---------------------------------------------------------------------------

LLR_CLIP_RTL = $(addprefix $(LLR_CLIP_SOURCE)/,$(shell cd $(LLR_CLIP_SOURCE) 2>/dev/null && $(PYTHON) $(CURDIR)/scripts/rtl_files.py))

# The release's synthesis rule runs on the copy's RTL in a make of its own
ifneq ($(NETLIST),$(LLR_CLIP_NETLIST))
$(LLR_CLIP_NETLIST): $(LLR_CLIP)/source.stamp constraints/benxi_epd_func.sdc tools/synth.tcl $(LIB_OUT)/dont_use.txt
	$(MAKE) --no-print-directory $@ NETLIST=$@ SYNTH_OUT=$(LLR_CLIP)/synth RTL_FILES="$(LLR_CLIP_RTL)"
endif

llr-clip-synth: tools $(LLR_CLIP_NETLIST)

# ---------------------------------------------------------------------------
# Benches of the copy
# ---------------------------------------------------------------------------

# The patched bench on the patched copy. Its failure on release 2.0's RTL is
# held by the faults of the sign-off configuration.
llr-clip-bench: llr-clip-source
	$(SIGNOFF) run $(LLR_CLIP_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/llr_clip_bench

# The patched bench on release 2.0's LLR unit, which never sets the marker,
# must fail its runs
llr-clip-bench-released: llr-clip-source
	sed 's|"$(LLR_CLIP_SOURCE)/rtl/epd_llr.sv"|"rtl/epd_llr.sv"|' $(LLR_CLIP)/design.json > $(LLR_CLIP)/released.json
	grep -q '"rtl/epd_llr.sv"' $(LLR_CLIP)/released.json
	sed 's|^design  = .*|design  = "$(LLR_CLIP)/released.json"|' $(LLR_CLIP_CONFIG) > $(LLR_CLIP)/released.toml
	$(SIGNOFF) run $(LLR_CLIP)/released.toml --only design,bench -j $(THREADS) \
	    --out build/signoff/llr_clip_released > $(LLR_CLIP)/released.log; \
	    status=$$?; cat $(LLR_CLIP)/released.log; test $$status -eq 1
	grep -q "^FAIL  bench  *0 of 12 items passed" $(LLR_CLIP)/released.log

# Unit runs of the LLR unit in the copy, the directed format cases among them
llr-clip-unit: llr-clip-source
	$(MAKE) --no-print-directory -C $(LLR_CLIP_SOURCE)/tb/unit/llr regress selftest

# ---------------------------------------------------------------------------
# Bad cases of the patch
# ---------------------------------------------------------------------------

LLR_CLIP_CASES_OUT := build/test_checks/llr_clip

# A stale patch stops the copy. In the copy, the vector check must find the
# clip edge in the numeric set and miss it in the set without its subcarrier.
test-llr-clip-checks: llr-clip-source
	rm -rf $(LLR_CLIP_CASES_OUT) && mkdir -p $(LLR_CLIP_CASES_OUT)
	! $(MAKE) --no-print-directory llr-clip-source LLR_CLIP_PATCH=tests/cases/llr_clip_stale.patch \
	    LLR_CLIP=$(LLR_CLIP_CASES_OUT)/stale > $(LLR_CLIP_CASES_OUT)/stale.log 2>&1
	grep -q "llr_clip_stale.patch does not apply cleanly" $(LLR_CLIP_CASES_OUT)/stale.log
	cd $(LLR_CLIP_SOURCE) && $(PYTHON) model/check_vectors.py --fresh --half-step tests/cases/vectors/*
	cd $(LLR_CLIP_SOURCE) && $(PYTHON) model/check_vectors.py --clip-edge tests/cases/vectors/numeric
	cd $(LLR_CLIP_SOURCE) && ! $(PYTHON) model/check_vectors.py --fresh --clip-edge \
	    tests/cases/model/numeric_no_clip_edge > $(CURDIR)/$(LLR_CLIP_CASES_OUT)/no_clip_edge.log
	cat $(LLR_CLIP_CASES_OUT)/no_clip_edge.log
	grep -q "^FAIL no beat .* without the clip marker" $(LLR_CLIP_CASES_OUT)/no_clip_edge.log
	cd $(LLR_CLIP_SOURCE) && ! $(PYTHON) model/check_vectors.py --fresh --half-step tests/cases/model/numeric_no_half_step
	cd $(LLR_CLIP_SOURCE) && ! $(PYTHON) model/check_vectors.py --fresh tests/cases/model/confident_corrupt_llr
	$(MAKE) --no-print-directory -C $(LLR_CLIP_SOURCE)/tb/unit/llr edges selftest
