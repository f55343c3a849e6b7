# ---------------------------------------------------------------------------
# Makefile  Unit runs of the LLR unit, ring node and crossing
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit/llr
CASES     := $(ROOT)/tests/cases
CELLS     := $(BUILD)/cells/asap7sc7p5t_SEQ_LVT.v
KIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON    := python3
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --assert \
             --x-assign unique --x-initial unique -j 4
RANDOM    := +verilator+rand+reset+2

SEED        ?= 1
LLR_COUNT   ?= 4000

EDGES    := $(CASES)/llr_format_edges.hex

LLR_RTL  := $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_sync.sv $(ROOT)/rtl/epd_clock_gate.sv $(ROOT)/rtl/epd_llr.sv
RING_RTL := $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_sync.sv $(ROOT)/rtl/epd_ring_node.sv
CFG_RTL  := $(ROOT)/rtl/epd_sync.sv $(ROOT)/rtl/epd_cfg_sync.sv

.PHONY: all build vectors llr edges ring cfg regress selftest lint cells-count clean

all: regress

# ---------------------------------------------------------------------------
# Clock gate model
# ---------------------------------------------------------------------------

# The kit models its sequential cells under RVT names only, so the LVT clock
# gate is simulated with a renamed run-time copy.
$(CELLS): $(KIT_SEQ)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# ---------------------------------------------------------------------------
# Builds and vectors
# ---------------------------------------------------------------------------

build: $(BUILD)/llr/llr_tb $(BUILD)/ring/ring_tb $(BUILD)/cfg/cfg_tb

$(BUILD)/llr/llr_tb: $(LLR_RTL) $(CELLS) epd_llr_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module epd_llr_tb -Mdir $(BUILD)/llr -o llr_tb $^ > $(BUILD)/llr_build.log 2>&1 \
	  || (tail -20 $(BUILD)/llr_build.log; exit 1)

$(BUILD)/ring/ring_tb: $(RING_RTL) epd_ring_node_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module epd_ring_node_tb -Mdir $(BUILD)/ring -o ring_tb $^ > $(BUILD)/ring_build.log 2>&1 \
	  || (tail -20 $(BUILD)/ring_build.log; exit 1)

$(BUILD)/cfg/cfg_tb: $(CFG_RTL) epd_cfg_sync_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module epd_cfg_sync_tb -Mdir $(BUILD)/cfg -o cfg_tb $^ > $(BUILD)/cfg_build.log 2>&1 \
	  || (tail -20 $(BUILD)/cfg_build.log; exit 1)

vectors: $(BUILD)/vec/model_$(SEED).hex $(BUILD)/vec/cases_$(SEED).hex

$(BUILD)/vec/model_$(SEED).hex: $(ROOT)/model/epd_model.py
	mkdir -p $(dir $@)
	$(PYTHON) $< dump --unit llr --count $(LLR_COUNT) --seed $(SEED) --out $@

$(BUILD)/vec/cases_$(SEED).hex: llr_cases.py $(ROOT)/model/epd_model.py
	mkdir -p $(dir $@)
	$(PYTHON) llr_cases.py --count $(LLR_COUNT) --seed $(SEED) --out $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Model vectors of whole subcarriers, edge cases, the full sweep of t at
# every modulation, the store held full, and resets in mid-traffic
LLR_RUNS := "model +vectors=$(BUILD)/vec/model_$(SEED).hex" \
            "cases +vectors=$(BUILD)/vec/cases_$(SEED).hex +ready=40" \
            "cases +vectors=$(BUILD)/vec/cases_$(SEED).hex +ready=100 +offer=100 +notify=100" \
            "sweep" \
            "full +subcarriers=400 +ready=60" \
            "random +resets=12 +subcarriers=1200"

# Real clocks, equal clocks at both periods
CFG_RUNS := "+clk_ns=0.943 +ring_ns=8.0" "+clk_ns=0.943 +ring_ns=0.943" "+clk_ns=8.0 +ring_ns=8.0"

llr: $(BUILD)/llr/llr_tb vectors
	mkdir -p $(BUILD)/logs
	@index=0; for args in $(LLR_RUNS); do \
	  index=$$((index + 1)); log=$(BUILD)/logs/llr_$$index.log; \
	  $(BUILD)/llr/llr_tb +test=$$args +seed=$$((SEED + index)) $(RANDOM) +verilator+seed+$$((SEED + index)) > $$log 2>&1; \
	  echo "llr $$args: $$(grep -E 'cycles per beat' $$log)"; \
	  grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log || { echo "FAIL $$log"; exit 1; }; \
	done

# Directed cases at the Q5.2 rounding, saturation and clip marker edges, each line twice.
# The committed file must equal a fresh run of its generator.
edges: $(BUILD)/llr/llr_tb
	mkdir -p $(BUILD)/logs $(BUILD)/vec
	$(PYTHON) llr_edges.py --out $(BUILD)/vec/edges.hex > /dev/null
	@cmp -s $(BUILD)/vec/edges.hex $(EDGES) || { echo "FAIL $(EDGES) differs from a fresh run of llr_edges.py"; exit 1; }
	@lines=$$(grep -c '^[0-9a-f]' $(EDGES)); log=$(BUILD)/logs/llr_edges.log; \
	  $(BUILD)/llr/llr_tb +test=edges +vectors=$(EDGES) +subcarriers=$$(( (lines + 7) / 8 * 2 )) +ready=70 \
	    +seed=$(SEED) $(RANDOM) +verilator+seed+$(SEED) > $$log 2>&1; \
	  echo "llr edges: $$(grep -E '^read' $$log), $$(grep -E 'cycles per beat' $$log)"; \
	  grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log || { echo "FAIL $$log"; exit 1; }

ring: $(BUILD)/ring/ring_tb
	mkdir -p $(BUILD)/logs
	@for seed in 1 2 3; do \
	  log=$(BUILD)/logs/ring_$$seed.log; \
	  $(BUILD)/ring/ring_tb +seed=$$((SEED + seed)) +frames=5000 $(RANDOM) +verilator+seed+$$seed > $$log 2>&1; \
	  echo "ring seed $$seed: $$(grep -E '^[0-9]+ frames' $$log)"; \
	  grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log || { echo "FAIL $$log"; exit 1; }; \
	done

cfg: $(BUILD)/cfg/cfg_tb
	mkdir -p $(BUILD)/logs
	@index=0; for args in $(CFG_RUNS); do \
	  for seed in 1 2; do \
	    index=$$((index + 1)); log=$(BUILD)/logs/cfg_$$index.log; \
	    $(BUILD)/cfg/cfg_tb $$args +seed=$$((SEED + index)) $(RANDOM) +verilator+seed+$$index > $$log 2>&1; \
	    echo "cfg $$args seed $$seed: $$(grep -E 'captures' $$log)"; \
	    grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log || { echo "FAIL $$log"; exit 1; }; \
	  done; \
	done

regress: llr edges ring cfg

# Each bench must fail on its bad input in tests/cases
selftest: build
	mkdir -p $(BUILD)/logs
	$(BUILD)/llr/llr_tb +test=model +vectors=$(CASES)/llr_bad_vectors.hex +subcarriers=8 > $(BUILD)/logs/llr_bad.log 2>&1 || true
	@grep -q 'BENCH FAIL' $(BUILD)/logs/llr_bad.log && echo "llr bench fails on the bad vectors"
	$(BUILD)/ring/ring_tb $$(cat $(CASES)/ring_node_bad_default.args) > $(BUILD)/logs/ring_bad.log 2>&1 || true
	@grep -q 'BENCH FAIL' $(BUILD)/logs/ring_bad.log && echo "ring bench fails on the wrong reset value"
	$(BUILD)/cfg/cfg_tb $$(cat $(CASES)/cfg_sync_slow_clk.args) > $(BUILD)/logs/cfg_bad.log 2>&1 || true
	@grep -q 'BENCH FAIL' $(BUILD)/logs/cfg_bad.log && echo "cfg bench fails with clk slower than ring_clk"

# ---------------------------------------------------------------------------
# Lint and cell counts
# ---------------------------------------------------------------------------

lint: $(CELLS)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-fatal --top-module epd_llr $(LLR_RTL) $(CELLS)
	verilator --lint-only -Wall -Wno-fatal --top-module epd_ring_node $(RING_RTL)
	verilator --lint-only -Wall -Wno-fatal --top-module epd_cfg_sync $(CFG_RTL)

cells-count:
	mkdir -p $(BUILD)/yosys
	for unit in epd_llr epd_ring_node epd_cfg_sync; do \
	  yosys -q -l $(BUILD)/yosys/$$unit.log -p "read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; \
	    read_slang --top $$unit $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_sync.sv $(ROOT)/rtl/epd_clock_gate.sv \
	    $(ROOT)/rtl/$$unit.sv; synth -top $$unit; stat" > /dev/null; \
	  grep -E '^ +[0-9]+ +cells$$' $(BUILD)/yosys/$$unit.log | tail -1 | sed "s/^/$$unit /"; \
	done

clean:
	rm -rf $(BUILD)/llr $(BUILD)/ring $(BUILD)/cfg $(BUILD)/vec $(BUILD)/logs $(BUILD)/yosys
