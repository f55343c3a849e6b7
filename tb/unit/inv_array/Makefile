# ---------------------------------------------------------------------------
# Makefile  Unit runs of the inversion array
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit/inv_array
CELLS     := $(BUILD)/cells/asap7sc7p5t_SEQ_LVT.v
KIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON    := python3
THREADS   ?= 4
VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique -j $(THREADS)

SEED      ?= 1
JOBS      ?= 400

RTL := $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_clock_gate.sv $(ROOT)/rtl/epd_lane_arbiter.sv \
       $(ROOT)/rtl/epd_lane_position.sv $(ROOT)/rtl/epd_lane_program.sv $(ROOT)/rtl/epd_cmac_lane.sv \
       $(ROOT)/rtl/epd_inv_array.sv $(ROOT)/rtl/epd_recip.sv

.PHONY: all cells program program-fault vectors bench run fault write-fault lint yosys clean

all: program program-fault run fault write-fault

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
# Lane program
# ---------------------------------------------------------------------------

# The committed schedule must be the one the generator writes, and it must
# pass the generator's hazard check and its run against the model.
program:
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/scripts/epd_lane_program.py --check 60 --out $(BUILD)/epd_lane_program.sv
	cmp $(BUILD)/epd_lane_program.sv $(ROOT)/rtl/epd_lane_program.sv

# The hazard check must fail on a program with one operation moved early.
program-fault:
	mkdir -p $(BUILD)
	! $(PYTHON) $(ROOT)/scripts/epd_lane_program.py --fault > $(BUILD)/program_fault.log
	grep -q "schedule error: DG(0, 1) reads before SCL(0, 1) lands" $(BUILD)/program_fault.log

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

vectors:
	$(PYTHON) inv_array_vectors.py --count $(JOBS) --seed $(SEED) --out $(BUILD)/vectors

bench: cells vectors
	mkdir -p $(BUILD)/bench
	$(VERILATOR) --binary --assert --top-module epd_inv_array_tb -Mdir $(BUILD)/bench \
	  -I$(BUILD)/vectors $(RTL) $(CELLS) epd_inv_array_tb.sv -o inv_array_tb

# Free flow, result backpressure with gaps between jobs, one job at a time, and
# ingress writes that hold back the Gram reads, alone and with backpressure
run: bench
	cd $(ROOT) && $(BUILD)/bench/inv_array_tb +seed=$(SEED) | tee $(BUILD)/run_free.log
	grep -q "BENCH PASS" $(BUILD)/run_free.log
	cd $(ROOT) && $(BUILD)/bench/inv_array_tb +seed=$(SEED) +stall=40 +gap=30 | tee $(BUILD)/run_stall.log
	grep -q "BENCH PASS" $(BUILD)/run_stall.log
	cd $(ROOT) && $(BUILD)/bench/inv_array_tb +seed=$(SEED) +single=1 +jobs=40 | tee $(BUILD)/run_single.log
	grep -q "BENCH PASS" $(BUILD)/run_single.log
	cd $(ROOT) && $(BUILD)/bench/inv_array_tb +seed=$(SEED) +write=5 | tee $(BUILD)/run_write.log
	grep -q "BENCH PASS" $(BUILD)/run_write.log
	cd $(ROOT) && $(BUILD)/bench/inv_array_tb +seed=$(SEED) +write=2 +stall=40 +gap=30 | tee $(BUILD)/run_write_stall.log
	grep -q "BENCH PASS" $(BUILD)/run_write_stall.log

# The bench must fail on a lane whose column copy forgets the saturation.
fault: cells vectors
	mkdir -p $(BUILD)/fault
	sed 's/(l_re\[e\] == VALUE_MIN) ? VALUE_MAX : -l_re\[e\]/-l_re[e]/' \
	  $(ROOT)/rtl/epd_cmac_lane.sv > $(BUILD)/fault/epd_cmac_lane.sv
	! cmp -s $(ROOT)/rtl/epd_cmac_lane.sv $(BUILD)/fault/epd_cmac_lane.sv
	$(VERILATOR) --binary --assert --top-module epd_inv_array_tb -Mdir $(BUILD)/fault \
	  -I$(BUILD)/vectors $(filter-out %epd_cmac_lane.sv,$(RTL)) $(BUILD)/fault/epd_cmac_lane.sv \
	  $(CELLS) epd_inv_array_tb.sv -o inv_array_tb
	cd $(ROOT) && $(BUILD)/fault/inv_array_tb +seed=$(SEED) > $(BUILD)/run_fault.log || true
	grep -q "BENCH FAIL" $(BUILD)/run_fault.log

# The bench must fail on an array that grants Gram reads while the ingress
# writes the bank.
write-fault: cells vectors
	mkdir -p $(BUILD)/write-fault
	sed 's/\.enable  (!gram_write\[[01]\]),/.enable  (1'"'"'b1),/' \
	  $(ROOT)/rtl/epd_inv_array.sv > $(BUILD)/write-fault/epd_inv_array.sv
	! cmp -s $(ROOT)/rtl/epd_inv_array.sv $(BUILD)/write-fault/epd_inv_array.sv
	$(VERILATOR) --binary --assert --top-module epd_inv_array_tb -Mdir $(BUILD)/write-fault \
	  -I$(BUILD)/vectors $(filter-out %epd_inv_array.sv,$(RTL)) $(BUILD)/write-fault/epd_inv_array.sv \
	  $(CELLS) epd_inv_array_tb.sv -o inv_array_tb
	cd $(ROOT) && $(BUILD)/write-fault/inv_array_tb +seed=$(SEED) +write=5 > $(BUILD)/run_write_fault.log || true
	grep -q "BENCH FAIL" $(BUILD)/run_write_fault.log

lint: cells
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-fatal \
	  --top-module epd_inv_array $(filter-out %epd_recip.sv,$(RTL)) $(CELLS)

# ---------------------------------------------------------------------------
# Size of one lane
# ---------------------------------------------------------------------------

# The clock gate cell is read from the kit's Liberty as a black box.
yosys:
	mkdir -p $(BUILD)/yosys
	cd $(BUILD)/yosys && TMPDIR=/tmp yosys -q -l lane.log -p "read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; \
	  read_slang --top epd_cmac_lane $(ROOT)/rtl/epd_lane_position.sv $(ROOT)/rtl/epd_lane_program.sv \
	  $(ROOT)/rtl/epd_cmac_lane.sv $(ROOT)/rtl/epd_clock_gate.sv; synth -flatten -top epd_cmac_lane; \
	  tee -o lane_stat.txt stat"
	grep -E "cells$$" $(BUILD)/yosys/lane_stat.txt

clean:
	rm -rf $(BUILD)
