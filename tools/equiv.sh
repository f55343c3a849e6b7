#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh  Placed netlist against the RTL with eqcheck
# ---------------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: tools/equiv.sh --out DIR (--odb FILE | --netlist FILE) --top NAME --rtl 'FILES'" >&2
    echo "       --libs 'FILES' --macro-libs 'FILES' [--stages DIR] [--threads N] [--budget SECONDS]" >&2
    exit 5
}

odb=""
netlist=""
out=""
top=""
rtl=""
libs=""
macro_libs=""
stages=""
threads=8
budget=900
while [ $# -gt 0 ]; do
    case "$1" in
        --odb)        odb=$2; shift 2 ;;
        --netlist)    netlist=$2; shift 2 ;;
        --out)        out=$2; shift 2 ;;
        --top)        top=$2; shift 2 ;;
        --rtl)        rtl=$2; shift 2 ;;
        --libs)       libs=$2; shift 2 ;;
        --macro-libs) macro_libs=$2; shift 2 ;;
        --stages)     stages=$2; shift 2 ;;
        --threads)    threads=$2; shift 2 ;;
        --budget)     budget=$2; shift 2 ;;
        *)            usage ;;
    esac
done
[ -n "$out" ] && [ -n "$top" ] && [ -n "$rtl" ] && [ -n "$libs" ] && [ -n "$macro_libs" ] || usage
[ -n "$odb" ] || [ -n "$netlist" ] || usage
for tool in gatesyn laypnr eqcheck; do
    command -v $tool > /dev/null || { echo "error: $tool is not installed" >&2; exit 5; }
done

# eqcheck refuses paths through symbolic links and inputs in its own folder.
root=$(pwd -P)
mkdir -p "$out/in"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in/$top.v" "$work/in/ref.v" "$work/in/ref.v.boxes" "$work/in/stages" "$work/job.yaml" "$work/report.json"
absolute() {
    for name in "$@"; do
        case "$name" in
            /*) readlink -f "$name" ;;
            *)  readlink -f "$root/$name" ;;
        esac
    done
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

if [ -n "$odb" ]; then
    EQUIV_ODB=$(absolute "$odb") EQUIV_NETLIST="$work/in/$top.v" \
        laypnr -exit "$root/tools/equiv.tcl" > "$work/netlist.log" 2>&1 \
        || { tail -20 "$work/netlist.log"; exit 5; }
    grep "^netlist" "$work/netlist.log"
else
    cp "$(absolute "$netlist")" "$work/in/$top.v"
fi

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

# The macros are cells of their Liberty in the reference, the netlist and the
# stages alike, so that they are compared at their pins. The ICG cell of the
# clock-gate wrapper comes from the sequential Liberty.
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
gatesyn ref --top "$top" "${references[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(absolute $rtl) > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 5; }
{ grep -v "^\(wire\|memory\|module\|file\|box\) " "$work/in/ref.findings" || true; } | awk '{print $1}' | sort \
    | uniq -c | awk '{printf "reference finding  %-8s %5d\n", $2, $1}'

# Stages of the synthesis run, which guide the search; nothing in them is believed
if [ -n "$stages" ]; then
    cp -r "$(absolute "$stages")" "$work/in/stages"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# Both clocks are listed, so the glitch and crossing rule is off; scan is held
# off and the scan outputs are gone from both sides. The findings name x
# (reads past an array end), which the netlist may fill with any value.
{
    echo "input_paths:"
    echo "  - in/ref.v"
    echo "  - in/$top.v"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(absolute $libs $macro_libs | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    if [ -n "$stages" ]; then
        echo "hints: ['in/stages']"
    fi
} > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|PASS|FAIL|NOT " run.log | tail -5 || true
echo "equivalence  exit $status  $(( $(date +%s) - start )) s  $work/run.log"
exit $status
