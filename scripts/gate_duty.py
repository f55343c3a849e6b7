#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_duty.py  Clock gate enable duty in the workload window
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

from gate_netlist import Netlist
from reset_sim import clock_gates

FIGURE = re.compile(r"^FIGURE (workload_from_ns|workload_to_ns) ([-\d.]+)")


def read_window(path):
    figures = {}
    for line in open(path, errors="replace"):
        match = FIGURE.match(line)
        if match:
            figures[match[1]] = float(match[2])
    if len(figures) != 2:
        raise SystemExit(f"error: {path} gives no workload window")
    return figures["workload_from_ns"], figures["workload_to_ns"]


def read_bins(path):
    """Cycles and enabled cycles in bins, by gate instance path in the design."""
    gates = collections.defaultdict(dict)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or words[0] not in ("cycles", "enabled"):
            raise SystemExit(f"error: {path}: unread line {line[:60]!r}")
        # benxi_epd_tb.dut.u_cavity.u_clock_gate.u_duty_monitor names the gate u_cavity.u_clock_gate
        parts = words[1].split(".")
        if "dut" not in parts or "u_duty_monitor" not in parts:
            raise SystemExit(f"error: {path}: {words[1]} is no monitor inside the bench's dut")
        path_in_design = ".".join(parts[parts.index("dut") + 1:parts.index("u_duty_monitor")])
        gates[path_in_design][words[0]] = (float(words[2]), [int(word) for word in words[3:]])
    return gates


def flops_by_gate(netlist_path):
    netlist = Netlist(netlist_path)
    counts = collections.Counter()
    for instance in netlist.instances:
        if instance.base.startswith(("DFF", "SDF")):
            gates = clock_gates(netlist, instance.pins.get("CLK", ""))
            if gates:
                counts[re.sub(r"\.u_cell$", "", gates[0])] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Tabulates the enable duty of each clock gate in the workload window.")
    parser.add_argument("bins", help="rows that tb/epd_gate_duty.sv appends at the end of the run")
    parser.add_argument("--log", required=True, help="log of the workload run, which gives the window")
    parser.add_argument("--netlist", help="synthesized netlist, from which the flops behind each gate are counted")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start, end = read_window(arguments.log)
    gates = read_bins(arguments.bins)
    if not gates:
        raise SystemExit(f"error: {arguments.bins} holds no gate")
    flops = flops_by_gate(arguments.netlist) if arguments.netlist else None

    # Bins wholly inside the window count
    rows = []
    for gate, record in sorted(gates.items()):
        width, cycles = record["cycles"]
        _width, enabled = record["enabled"]
        inside = [index for index in range(len(cycles)) if index * width >= start and (index + 1) * width <= end]
        total = sum(cycles[index] for index in inside)
        high = sum(enabled[index] for index in inside)
        kind = "fine" if gate.rsplit(".", 1)[-1].startswith("u_gate_") else "unit"
        count = str(flops.get(gate, 0)) if flops is not None else "-"
        rows.append((gate, kind, high, total, high / total if total else 0.0, count))

    with open(arguments.out, "w") as out:
        out.write(f"# workload window {start:.1f} to {end:.1f} ns\n")
        out.write("gate\tkind\tenabled_cycles\tcycles\tduty\tflops\n")
        for gate, kind, high, total, duty, count in rows:
            out.write(f"{gate}\t{kind}\t{high}\t{total}\t{duty:.4f}\t{count}\n")
    print(f"workload window {start:.1f} to {end:.1f} ns, {len(rows)} gates "
          f"({sum(row[1] == 'fine' for row in rows)} fine)")
    for gate, kind, high, total, duty, count in rows:
        print(f"  {gate:48s} {kind:5s} {high:7d} of {total:7d} cycles  duty {duty:6.1%}  flops {count}")
    print(f"table  {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
