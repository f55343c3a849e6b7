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

.PHONY: all cells front front-fault lint top yosys clean

all: front front-fault lint top yosys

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

front: cells
	mkdir -p $(BUILD)/front
	$(VERILATOR) --binary --assert --top-module epd_front_tb -Mdir $(BUILD)/front \
	  $(FRONT) epd_front_tb.sv -o front_tb
	cd $(ROOT) && $(BUILD)/front/front_tb +verilator+seed+$(or $(SEED),1)

# The bench must fail on an ingress that writes the lower triangle unconjugated.
front-fault: cells
	mkdir -p $(BUILD)/front-fault
	sed 's/entry_imaginary\[half\] = -selected_entry/entry_imaginary[half] = selected_entry/' \
	  $(ROOT)/rtl/epd_ingress.sv > $(BUILD)/front-fault/epd_ingress.sv
	! cmp -s $(ROOT)/rtl/epd_ingress.sv $(BUILD)/front-fault/epd_ingress.sv
	$(VERILATOR) --binary --assert --top-module epd_front_tb -Mdir $(BUILD)/front-fault \
	  $(ROOT)/rtl/epd_pkg.sv $(ROOT)/rtl/epd_clock_gate.sv $(CELLS) \
	  $(BUILD)/front-fault/epd_ingress.sv $(ROOT)/rtl/epd_scheduler.sv \
	  epd_front_tb.sv -o front_tb
	cd $(ROOT) && ! $(BUILD)/front-fault/front_tb | grep -q "BENCH PASS"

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
	rm -rf $(BUILD)/front $(BUILD)/top $(BUILD)/yosys
