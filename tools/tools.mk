# ---------------------------------------------------------------------------
# tools.mk  Synthesis and layout tool commands for the Makefile
# ---------------------------------------------------------------------------

SYNTH_TOOL   := $(shell command -v gatesyn)
LAYOUT_TOOL  := $(shell command -v laypnr)

# Synthesis reads its settings from the environment that the Makefile exports
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= medium

# The layout flow runs on the stock flow's scripts with this tool in place of OpenROAD
LAYOUT_VARIABLES = OPENROAD_EXE=$(LAYOUT_TOOL)
LAYOUT_RUN       = $(LAYOUT_TOOL) -exit

.PHONY: tools
tools:
	@test -x "$(SYNTH_TOOL)" || (echo "error: gatesyn is not installed" >&2; exit 1)
	@test -x "$(LAYOUT_TOOL)" || (echo "error: laypnr is not installed" >&2; exit 1)
