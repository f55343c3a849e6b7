# ---------------------------------------------------------------------------
# tools.mk  Synthesis and layout tool commands for the Makefile
# ---------------------------------------------------------------------------

SYNTH_TOOL   := $(shell command -v gatesyn)
LAYOUT_TOOL  := $(shell command -v laypnr)

# Synthesis reads its settings from the environment that the Makefile exports
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= medium

# The layout flow runs on the stock flow's scripts with this tool in place of OpenROAD.
# Its tree builder spends skew on setup paths unless -max_skew (ps) bounds it.
LAYOUT_VARIABLES = OPENROAD_EXE=$(LAYOUT_TOOL) CTS_TOOL_ARGS="-max_skew 40"
LAYOUT_RUN       = $(LAYOUT_TOOL) -exit

.PHONY: tools
tools:
	@test -x "$(SYNTH_TOOL)" || (echo "error: gatesyn is not installed" >&2; exit 1)
	@test -x "$(LAYOUT_TOOL)" || (echo "error: laypnr is not installed" >&2; exit 1)

# ---------------------------------------------------------------------------
# Equivalence and simulation
# ---------------------------------------------------------------------------

EQUIV_TOOL := $(shell command -v eqcheck)
SIM_TOOL   := $(shell command -v poppy)

# The wrapper writes the placed netlist, the reference and the job, and runs the proof.
EQUIV_RUN   = tools/equiv.sh

# With SYNTH_STAGES set, synthesis also writes its inner stages there, which
# guide the proof and leave the netlist as it is. Without them the proof of
# the placed netlist ran out of a 600 s budget; with them it took 34 s.
ifdef SYNTH_STAGES
SYNTH_RUN   = $(SYNTH_TOOL) -e "rename synthesize synthesize_plain" \
              "proc synthesize {args} {synthesize_plain {*}\$$args -stages $(SYNTH_STAGES)}" "source tools/synth.tcl"
endif

# Mutant proofs: synthesis of the mutated unit with its stages, a reference of
# the unchanged RTL, and a proof from the reset with registers paired freely.
MUTANT_PROOF_RUN = tools/mutant_proof.sh

# Four-state simulation of netlists with the kit's cell models, timing off;
# the scripts fill in {top} and {files}.
SIM_COMMAND = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --top {top} -f {files}

.PHONY: tools-equiv tools-sim
tools-equiv:
	@test -x "$(EQUIV_TOOL)" || (echo "error: eqcheck is not installed" >&2; exit 1)
	@test -x "$(SYNTH_TOOL)" || (echo "error: gatesyn is not installed" >&2; exit 1)
	@test -x "$(LAYOUT_TOOL)" || (echo "error: laypnr is not installed" >&2; exit 1)
tools-sim:
	@test -x "$(SIM_TOOL)" || (echo "error: poppy is not installed" >&2; exit 1)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: tools-layout
tools-layout:
	@test -x "$(LAYOUT_TOOL)" || (echo "error: laypnr is not installed" >&2; exit 1)
