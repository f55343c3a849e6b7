#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_cells.py  Cell count and area by unit of a netlist or DEF
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_rules import is_physical  # noqa: E402

LANE = re.compile(r"(u_lane\w*|g_lane\w*\[\d+\])")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def netlist_instances(path):
    """(master, instance) pairs of a flat Verilog netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    text = open(path, encoding="utf-8", errors="replace").read()
    skip = {"module", "input", "output", "inout", "wire", "assign"}
    return [(master, name.lstrip("\\")) for master, name in pattern.findall(text) if master not in skip]


def def_instances(path):
    found = []
    inside = False
    for line in open(path, encoding="utf-8", errors="replace"):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                found.append((match[2], match[1].replace("\\", "")))
    return found


def unit_of(instance):
    parts = re.split(r"[./]", instance)
    if len(parts) == 1:
        return "top"
    unit = parts[0]
    for part in parts[1:-1]:
        if LANE.fullmatch(part):
            return f"{unit}.{part}"
    return unit


def main():
    parser = argparse.ArgumentParser(description="Count cells and area by unit.")
    parser.add_argument("design")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    areas = lef_areas(arguments.lef)
    if arguments.design.endswith(".def"):
        instances = def_instances(arguments.design)
    else:
        instances = netlist_instances(arguments.design)
    if not instances:
        raise SystemExit(f"error: no instance found in {arguments.design}")

    counts, area = collections.Counter(), collections.Counter()
    flops, physical, macros = collections.Counter(), 0, 0
    missing = set()
    for master, instance in instances:
        if is_physical(master):
            physical += 1
            continue
        if master not in areas:
            missing.add(master)
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            macros += 1
            continue
        unit = unit_of(instance)
        counts[unit] += 1
        area[unit] += areas[master]
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
    if missing:
        raise SystemExit(f"error: no LEF size for {', '.join(sorted(missing)[:5])}")

    print(f"{'unit':<28s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for unit in sorted(counts, key=lambda name: -counts[name]):
        print(f"{unit:<28s} {counts[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':<28s} {sum(counts.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")
    print(f"macros {macros}, fill, tap and decap cells {physical} (not counted)")


if __name__ == "__main__":
    main()
