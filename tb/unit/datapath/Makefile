# ---------------------------------------------------------------------------
# Makefile  Unit runs of the reciprocal, cavity, moment and damping
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit/datapath
CELLS     := $(BUILD)/cells/asap7sc7p5t_SEQ_LVT.v
KIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
PYTHON    := python3
VERILATOR := verilator --timing -Wno-fatal --x-assign unique --x-initial unique -j 4

SEED          ?= 1
RECIP_COUNT   ?= 60000
CHAIN_COUNT   ?= 24000

STORE_RTL := $(ROOT)/rtl/epd_sram_2p.sv $(ROOT)/rtl/macros/fakeregfile_64x64.sv \
             $(ROOT)/rtl/macros/fakeregfile_128x64.sv
CHAIN_RTL := $(ROOT)/rtl/epd_clock_gate.sv $(ROOT)/rtl/epd_recip.sv $(ROOT)/rtl/epd_exp2_table.sv \
             $(ROOT)/rtl/epd_cavity.sv $(ROOT)/rtl/epd_moment.sv $(ROOT)/rtl/epd_damping.sv

.PHONY: all cells recip chain regress selftest lint cells-count clean

all: recip chain

# Fixed spacing of 6 (no contention), full rate, array contention with LLR
# backpressure, random gaps, and resets in mid-traffic
REGRESS_RUNS := +spacing=6 +input=100 "+input=100 +array=30 +final=60" "+input=40 +array=10 +final=90" \
                "+input=70 +array=20 +final=70 +reset_at=997"

# ---------------------------------------------------------------------------
# Clock gate model
# ---------------------------------------------------------------------------

# The kit models its sequential cells under RVT names only, so the LVT clock
# gate is simulated with a renamed run-time copy.
cells: $(CELLS)

$(CELLS): $(KIT_SEQ)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

recip:
	mkdir -p $(BUILD)/vec $(BUILD)/recip
	$(PYTHON) datapath_vectors.py recip --count $(RECIP_COUNT) --seed $(SEED) --out $(BUILD)/vec/recip_$(SEED).hex
	$(VERILATOR) --binary --assert --top-module epd_recip_tb -Mdir $(BUILD)/recip \
	  $(ROOT)/rtl/epd_recip.sv epd_recip_tb.sv -o recip_tb
	cd $(ROOT) && $(BUILD)/recip/recip_tb +verilator+seed+$(SEED) +vectors=$(BUILD)/vec/recip_$(SEED).hex

# ---------------------------------------------------------------------------
# Cavity, moment and damping as a chain
# ---------------------------------------------------------------------------

chain: cells
	mkdir -p $(BUILD)/vec $(BUILD)/chain
	$(PYTHON) datapath_vectors.py chain --count $(CHAIN_COUNT) --seed $(SEED) --out $(BUILD)/vec/chain_$(SEED).hex
	$(VERILATOR) --binary --assert --top-module epd_chain_tb -Mdir $(BUILD)/chain \
	  $(CELLS) $(CHAIN_RTL) $(STORE_RTL) epd_chain_tb.sv -o chain_tb
	cd $(ROOT) && $(BUILD)/chain/chain_tb +verilator+seed+$(SEED) +vectors=$(BUILD)/vec/chain_$(SEED).hex \
	  $(CHAIN_ARGS)

# A run passes only with BENCH PASS and no error or failed assertion
regress: cells
	mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory recip SEED=2 > $(BUILD)/logs/recip.log 2>&1 || true
	grep -E '^checked' $(BUILD)/logs/recip.log
	grep -q '^BENCH PASS' $(BUILD)/logs/recip.log && ! grep -qE 'BENCH FAIL|%Error' $(BUILD)/logs/recip.log
	seed=10; for args in $(REGRESS_RUNS); do \
	  seed=$$((seed + 1)); \
	  log=$(BUILD)/logs/chain_$$seed.log; \
	  $(MAKE) --no-print-directory chain SEED=$$seed CHAIN_ARGS="$$args" > $$log 2>&1; \
	  echo "$$args: $$(grep -E '^latency' $$log); $$(grep -E '^FIGURE interval' $$log | sed 's/FIGURE //')"; \
	  grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log || { echo "FAIL $$log"; exit 1; }; \
	done

# Each bench must fail on vectors with one expected bit flipped
selftest: cells
	mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory recip SEED=1 RECIP_COUNT=2000 > /dev/null 2>&1 || true
	sed '500s/.$$/1/; 500s/0$$/1/' $(BUILD)/vec/recip_1.hex > $(BUILD)/vec/recip_bad.hex
	cd $(ROOT) && $(BUILD)/recip/recip_tb +vectors=$(BUILD)/vec/recip_bad.hex > $(BUILD)/logs/recip_bad.log 2>&1 || true
	grep -q 'BENCH FAIL' $(BUILD)/logs/recip_bad.log && echo "recip bench fails on the bad vectors"
	$(MAKE) --no-print-directory chain SEED=1 CHAIN_COUNT=2000 > /dev/null 2>&1 || true
	awk 'NR == 700 { $$0 = substr($$0, 1, length($$0) - 1) (substr($$0, length($$0)) == "0" ? "1" : "0") } { print }' \
	  $(BUILD)/vec/chain_1.hex > $(BUILD)/vec/chain_bad.hex
	cd $(ROOT) && $(BUILD)/chain/chain_tb +vectors=$(BUILD)/vec/chain_bad.hex > $(BUILD)/logs/chain_bad.log 2>&1 || true
	grep -q 'BENCH FAIL' $(BUILD)/logs/chain_bad.log && echo "chain bench fails on the bad vectors"

# ---------------------------------------------------------------------------
# Lint and cell counts
# ---------------------------------------------------------------------------

lint: cells
	verilator --lint-only -Wall -Wno-fatal --top-module epd_cavity $(CELLS) $(CHAIN_RTL)
	verilator --lint-only -Wall -Wno-fatal --top-module epd_moment $(CELLS) $(CHAIN_RTL)
	verilator --lint-only -Wall -Wno-fatal --top-module epd_damping $(CELLS) $(CHAIN_RTL)
	verilator --lint-only -Wall -Wno-fatal --top-module epd_recip $(ROOT)/rtl/epd_recip.sv

cells-count:
	mkdir -p $(BUILD)/yosys
	for unit in epd_recip epd_cavity epd_moment epd_damping; do \
	  yosys -q -l $(BUILD)/yosys/$$unit.log -p "read_liberty -lib $(KIT_SEQ_LIB); \
	    read_slang --top $$unit $(CHAIN_RTL); chformal -remove; synth -top $$unit -flatten; stat" > /dev/null; \
	  grep -E '^ +[0-9]+ +cells$$' $(BUILD)/yosys/$$unit.log | tail -1 | sed "s/^/$$unit /"; \
	done

clean:
	rm -rf $(BUILD)/recip $(BUILD)/chain $(BUILD)/yosys $(BUILD)/vec
