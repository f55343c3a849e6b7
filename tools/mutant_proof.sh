#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# mutant_proof.sh  Mutated unit against its RTL with eqcheck
# ---------------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: tools/mutant_proof.sh --out DIR --top NAME --golden 'FILES' --mutant 'FILES' --libs 'FILES'" >&2
    echo "       --dont-use FILE [--macro-libs 'FILES'] [--clock NAME].. [--reset NAME=LEVEL].. [--reset-cycles N]" >&2
    echo "       [--constant NAME=LEVEL].. [--threads N] [--budget SECONDS]" >&2
    exit 5
}

out=""
top=""
golden=""
mutant=""
libs=""
macro_libs=""
dont_use=""
clocks=()
resets=()
constants=()
reset_cycles=2
threads=1
budget=600
while [ $# -gt 0 ]; do
    case "$1" in
        --out)          out=$2; shift 2 ;;
        --top)          top=$2; shift 2 ;;
        --golden)       golden=$2; shift 2 ;;
        --mutant)       mutant=$2; shift 2 ;;
        --libs)         libs=$2; shift 2 ;;
        --macro-libs)   macro_libs=$2; shift 2 ;;
        --dont-use)     dont_use=$2; shift 2 ;;
        --clock)        clocks+=("$2"); shift 2 ;;
        --reset)        resets+=("$2"); shift 2 ;;
        --reset-cycles) reset_cycles=$2; shift 2 ;;
        --constant)     constants+=("$2"); shift 2 ;;
        --threads)      threads=$2; shift 2 ;;
        --budget)       budget=$2; shift 2 ;;
        *)              usage ;;
    esac
done
[ -n "$out" ] && [ -n "$top" ] && [ -n "$golden" ] && [ -n "$mutant" ] && [ -n "$libs" ] && [ -n "$dont_use" ] || usage
[ ${#clocks[@]} -gt 0 ] && [ ${#resets[@]} -gt 0 ] || usage
for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null || { echo "error: $tool is not installed" >&2; exit 5; }
done

# eqcheck refuses paths through symbolic links and inputs in its own folder.
root=$(pwd -P)
mkdir -p "$out/in"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in"/* "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
absolute() {
    for name in "$@"; do
        case "$name" in
            /*) readlink -f "$name" ;;
            *)  readlink -f "$root/$name" ;;
        esac
    done
}

# ---------------------------------------------------------------------------
# Mutated netlist
# ---------------------------------------------------------------------------

# Same rules as the flow's synthesis: registers kept, same polarity, the
# restricted cells, and only the instantiated clock gates.
library_flags=()
for library in $(absolute $libs $macro_libs); do
    library_flags+=(--lib "$library")
done
dont_use_flags=()
for cell in $(cat "$(absolute "$dont_use")") 'SDF*' 'ICG*'; do
    dont_use_flags+=(--dont-use "$cell")
done
gatesyn --top "$top" "${library_flags[@]}" "${dont_use_flags[@]}" --period 943 --registers keep --same-polarity \
    --threads "$threads" --stages "$work/in/stages" -o "$work/in/$top.v" $(absolute $mutant) > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 5; }
grep "FLOW-040" "$work/synth.log" | sed 's/^Note: //' || true

# ---------------------------------------------------------------------------
# Reference of the unchanged RTL
# ---------------------------------------------------------------------------

sequential=""
for library in $(absolute $libs); do
    case "$library" in
        *_SEQ_LVT_*) sequential=${sequential:-$library} ;;
    esac
done
[ -n "$sequential" ] || { echo "error: no LVT sequential Liberty in --libs" >&2; exit 5; }
references=(--lib "$sequential")
for library in $(absolute $macro_libs); do
    references+=(--lib "$library")
done
gatesyn ref --top "$top" "${references[@]}" --threads "$threads" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $(absolute $golden) > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 5; }

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# The mutated netlist starts from the reset and is compared at every output in
# every cycle after it; registers pair freely, so the mutated state may differ
# as long as no output shows it. Mode replace lets the reference power up in
# whatever state matches: under mode reset the two designs powered up apart,
# and data registers that the reset cycles load from unreset stages then
# differed in a mutant of a lane that changes no output. The findings name x
# (reads past an array end), which the netlist may fill with any value.
list() {
    local IFS=,
    echo "$*" | sed 's/,/, /g'
}
map() {
    local entries=()
    for pair in "$@"; do
        entries+=("${pair%%=*}: ${pair#*=}")
    done
    list "${entries[@]}"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/$top.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(absolute $libs $macro_libs | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]"
    echo "mode: replace"
    echo "reset: {$(map "${resets[@]}")}"
    echo "reset_cycles: $reset_cycles"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$(list "${clocks[@]}")]"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ ${#constants[@]} -gt 0 ]; then
        echo "constants: {$(map "${constants[@]}")}"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "hints: ['in/stages']"
} > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Exit 0 is a proof, 1 a difference; 2 (no answer) and every other code fail.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|diagnosis: points" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400 || true
echo "equivalence  $top  exit $status  $(( $(date +%s) - start )) s  $work/run.log"
exit $status
