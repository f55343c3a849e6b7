# ---------------------------------------------------------------------------
# Makefile  Unit and smoke runs of the front end and the top
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit/top
CELLS     := $(BUILD)/cells/asap7sc7p5t_SEQ_LVT.v
KIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
THREADS   ?= 4
VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique -j $(THREADS)

FRONT     := $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_clock_gate.sv $(CELLS) \
             $(ROOT)/rtl/epd_ingress.sv $(ROOT)/rtl/epd_scheduler.sv

.PHONY: all cells front front-issue front-fault front-slot-fault front-order-fault lint top yosys clean

all: front front-issue front-fault front-slot-fault front-order-fault lint top yosys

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
# Front end bench
# ---------------------------------------------------------------------------

SEEDS     ?= 1 2 3

front: cells
	mkdir -p $(BUILD)/front
	$(VERILATOR) --binary --assert --top-module epd_front_tb -Mdir $(BUILD)/front \
	  $(FRONT) epd_front_tb.sv -o front_tb
	cd $(ROOT) && for seed in $(SEEDS); do \
	  $(BUILD)/front/front_tb +verilator+seed+$$seed > $(BUILD)/front/seed$$seed.log; \
	  grep -v '^-' $(BUILD)/front/seed$$seed.log | tail -4; \
	  grep -q "BENCH PASS" $(BUILD)/front/seed$$seed.log || exit 1; \
	done

# Every cycle without a job offer while a job has its inputs fails, also while
# the next iteration 3 waits for an LLR store entry.
front-issue: front
	cd $(ROOT) && $(BUILD)/front/front_tb +verilator+seed+1 +strict_issue > $(BUILD)/front/strict_issue.log || true
	grep -m 3 ERROR $(BUILD)/front/strict_issue.log || true
	grep -q "BENCH PASS" $(BUILD)/front/strict_issue.log

# Each fault copies one unit with a sed, and the bench must end in BENCH FAIL
# on the copy.
define front_fault
	mkdir -p $(BUILD)/$(1)
	cp $(ROOT)/rtl/epd_ingress.sv $(ROOT)/rtl/epd_scheduler.sv $(BUILD)/$(1)/
	sed -i $(3) $(BUILD)/$(1)/$(2)
	! cmp -s $(ROOT)/rtl/$(2) $(BUILD)/$(1)/$(2)
	$(VERILATOR) --binary --assert --top-module epd_front_tb -Mdir $(BUILD)/$(1) \
	  $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_clock_gate.sv $(CELLS) \
	  $(BUILD)/$(1)/epd_ingress.sv $(BUILD)/$(1)/epd_scheduler.sv \
	  epd_front_tb.sv -o front_tb
	cd $(ROOT) && $(BUILD)/$(1)/front_tb +verilator+seed+1 > $(BUILD)/$(1)/run.log || true
	grep -m 3 ERROR $(BUILD)/$(1)/run.log || true
	grep -q "BENCH FAIL" $(BUILD)/$(1)/run.log
endef

# An ingress that writes the lower triangle unconjugated
front-fault: cells
	$(call front_fault,front-fault,epd_ingress.sv,'s/entry_imaginary\[half\] = -selected_entry/entry_imaginary[half] = selected_entry/')

# An ingress that takes the next slot whether or not it is free
front-slot-fault: cells
	$(call front_fault,front-slot-fault,epd_ingress.sv,'s/slot_free\[next_slot\]/1'"'"'b1/g')

# A scheduler whose iteration-2 pointer skips a slot, so iteration 2 leaves arrival order
front-order-fault: cells
	$(call front_fault,front-order-fault,epd_scheduler.sv,'s/issue_pointer\[iteration\] <= issue_pointer\[iteration\] + 3'"'"'d1;/issue_pointer[iteration] <= issue_pointer[iteration] + ((iteration == 1) ? 3'"'"'d2 : 3'"'"'d1);/')

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

lint: cells
	cd $(ROOT) && verilator --lint-only --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-fatal \
	  -f rtl/files.f --top-module benxi_epd

top: cells
	mkdir -p $(BUILD)/top
	cd $(ROOT) && $(VERILATOR) --binary --assert --top-module benxi_epd_smoke_tb -Mdir $(BUILD)/top \
	  -f rtl/files.f tb/unit/top/benxi_epd_smoke_tb.sv -o smoke_tb
	cd $(ROOT) && $(BUILD)/top/smoke_tb

# Synthesis reads the macros and the clock gate cell from Liberty, not from their models.
yosys:
	mkdir -p $(BUILD)/yosys
	grep -v -E 'macros/|cells/' $(ROOT)/rtl/files.f > $(BUILD)/yosys/rtl.f
	printf '%s\n' \
	  "read_liberty -lib $(KIT_LIB)/fakeram_256x64.lib" \
	  "read_liberty -lib $(KIT_LIB)/fakeram7_128x64.lib" \
	  "read_liberty -lib $(KIT_LIB)/fakeregfile_128x64.lib" \
	  "read_liberty -lib $(KIT_LIB)/fakeregfile_64x64.lib" \
	  "read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
	  "read_slang --ignore-assertions -f $(BUILD)/yosys/rtl.f --top benxi_epd" \
	  "hierarchy -top benxi_epd -check" \
	  "stat" > $(BUILD)/yosys/hierarchy.ys
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys/hierarchy.log -s $(BUILD)/yosys/hierarchy.ys

clean:
	rm -rf $(BUILD)/front $(BUILD)/front-fault $(BUILD)/front-slot-fault $(BUILD)/front-order-fault \
	  $(BUILD)/top $(BUILD)/yosys
