#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py  Sign-off power instances by unit and class
# ---------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

from gate_netlist import Netlist
from reset_sim import clock_gates

CLASSES = ["register", "clock gate", "clock buffer", "combinational", "macro"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Top-level cells that the flow adds, by name
REPAIR = re.compile(r"^(rebuffer|split|load_slew|hold|input|output|wire|max_cap|max_length)\d")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clock_)|_clock_buffer$")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|DECAP)")


def cell_class(instance, cell):
    base = cell.split("_ASAP7_")[0]
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if CLOCK_BUFFER.search(instance):
        return "clock buffer"
    return "combinational"


def unit_of(instance):
    if PHYSICAL.match(instance):
        return None
    if instance.startswith("spare_"):
        return "spare cells"
    if CLOCK_BUFFER.search(instance):
        return "clock tree"
    lane = re.match(r"^u_array\.g_lane\[(\d+)\]\.u_lane\.", instance)
    if lane:
        return f"lane {lane[1]}"
    if "." in instance:
        return instance.split(".")[0]
    if REPAIR.match(instance):
        return "repair and port buffers"
    return "top level"


def read_instances(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise SystemExit(f"error: {path}: header {header}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise SystemExit(f"error: {path}:{number}: unread line")
            rows.append((row[0], row[1], *(float(value) * 1e3 for value in row[2:])))
    if not rows:
        raise SystemExit(f"error: {path} holds no instance")
    return rows


def read_duty(path):
    duty = {}
    for line in open(path):
        if line.startswith(("#", "gate\t")):
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            raise SystemExit(f"error: {path}: unread line {line[:60]!r}")
        duty[words[0]] = float(words[4])
    return duty


def table(title, header, rows, width=12):
    lines = [title, ""]
    first = max([len(header[0])] + [len(str(row[0])) for row in rows])
    widths = [max(width, len(name)) for name in header[1:]]
    rule = "=" * first + "  " + "  ".join("=" * size for size in widths)
    lines.append(rule)
    lines.append(f"{header[0]:<{first}}  " + "  ".join(f"{name:>{size}}" for name, size in zip(header[1:], widths)))
    lines.append(rule)
    for row in rows:
        cells = [f"{value:>{size}.2f}" if isinstance(value, float) else f"{value:>{size}}"
                 for value, size in zip(row[1:], widths)]
        lines.append(f"{str(row[0]):<{first}}  " + "  ".join(cells))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulates sign-off's power instances by unit and class.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="final netlist, from which the flops behind each clock gate are found")
    parser.add_argument("--duty", help="duty.tsv of make gate-duty, with each gate's enable duty")
    parser.add_argument("--run", default="", help="name of the run, for the tables' titles")
    parser.add_argument("--out", required=True, help="reStructuredText file of the tables")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    totals = collections.defaultdict(float)
    by_instance = {}
    for instance, cell, internal, switching, leakage, total in rows:
        unit = unit_of(instance)
        if unit is None:
            if total > 1e-6:
                raise SystemExit(f"error: physical cell {instance} draws {total:.6f} mW")
            continue
        kind = cell_class(instance, cell)
        if kind == "macro":
            unit = "macros"
        # A macro's leakage counts with the macro, as sign-off's macro power does
        dynamic = internal + switching
        if kind == "macro":
            dynamic, leakage = total, 0.0
        units[unit][kind] += dynamic
        units[unit]["leakage"] += leakage
        totals[kind] += dynamic
        totals["leakage"] += leakage
        by_instance[instance] = total

    columns = CLASSES + ["leakage"]
    header = ["Unit"] + columns + ["standard cells"]
    lines = [f".. Generated by scripts/power_table.py from {arguments.run or arguments.instances}; do not edit.", ""]
    unit_rows = []
    for unit in sorted(units, key=lambda name: -sum(value for kind, value in units[name].items() if kind != "macro")):
        counter = units[unit]
        standard = sum(counter[kind] for kind in columns if kind != "macro")
        unit_rows.append([unit] + [counter[kind] for kind in columns] + [standard])
    standard_total = sum(totals[kind] for kind in columns if kind != "macro")
    unit_rows.append(["total"] + [totals[kind] for kind in columns] + [standard_total])
    lines += table("Power in mW by unit and class, dynamic power by class and leakage apart. Macro power is "
                   "Liberty's alone here; sign-off adds the fixed figure per macro of its limits.", header, unit_rows)

    print(f"power {sum(totals.values()):.2f} mW, macros {totals['macro']:.2f} mW, "
          f"standard cells {standard_total:.2f} mW")
    for kind in columns:
        print(f"  {kind:15s} {totals[kind]:8.2f} mW")

    # Flops behind each clock gate
    if arguments.netlist:
        netlist = Netlist(arguments.netlist)
        duty = read_duty(arguments.duty) if arguments.duty else {}
        behind = collections.defaultdict(list)
        free = 0
        for instance in netlist.instances:
            if not instance.base.startswith(("DFF", "SDF")) or instance.name.lstrip("\\").startswith("spare_"):
                continue
            gates = clock_gates(netlist, instance.pins.get("CLK", ""))
            if gates:
                behind[re.sub(r"\.u_cell$", "", gates[0])].append(instance.name.lstrip("\\"))
            else:
                free += 1
        if arguments.duty and not behind:
            raise SystemExit(f"error: {arguments.netlist} has no clock gate")
        groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, []])
        for gate, flops in behind.items():
            kind = "fine" if gate.rsplit(".", 1)[-1].startswith("u_gate_") else "unit"
            lane = re.match(r"^u_array\.g_lane\[(\d+)\]\.u_lane\.", gate)
            unit = f"lane {lane[1]}" if lane else gate.split(".")[0]
            group = groups[(unit, kind)]
            group[0] += 1
            group[1] += len(flops)
            group[2] += sum(by_instance.get(flop, 0.0) for flop in flops)
            group[3] += by_instance.get(gate + ".u_cell", 0.0)
            if gate in duty:
                group[4].append(duty[gate])
            elif arguments.duty:
                raise SystemExit(f"error: {arguments.duty} has no duty for {gate}")
        gate_rows = []
        for (unit, kind), (count, flops, flop_power, gate_power, duties) in sorted(groups.items()):
            duty_text = f"{min(duties):.1%}-{max(duties):.1%}" if duties else "-"
            gate_rows.append([f"{unit}, {kind}", count, flops, flop_power, gate_power, duty_text])
        gate_rows.append(["ungated flops", "-", free, sum(by_instance.get(instance.name.lstrip("\\"), 0.0)
                          for instance in netlist.instances if instance.base.startswith(("DFF", "SDF"))
                          and not clock_gates(netlist, instance.pins.get("CLK", ""))
                          and not instance.name.lstrip("\\").startswith("spare_")), "-", "-"])
        lines += [""] + table("Registers behind clock gates, with the gates' enable duty on the workload:",
                              ["Gates", "gates", "flops", "flops mW", "gates mW", "duty"], gate_rows, width=13)
        print(f"flops behind gates {sum(len(flops) for flops in behind.values())}, ungated {free}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"table  {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
