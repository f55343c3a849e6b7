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
from cell_rules import is_physical, split_name  # noqa: E402
from check_compliance import read_design  # noqa: E402
from spare_cells import CONFIG, Spares, cell_kind  # noqa: E402

LANE = re.compile(r"(u_lane\w*|g_lane\w*\[\d+\])")
KINDS = ("logic", "flop", "tie")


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
    parser = argparse.ArgumentParser(description="Count cells and area by unit, spare cells apart.")
    parser.add_argument("design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default=CONFIG, help="layout settings that name the spare prefix")
    arguments = parser.parse_args()

    areas = lef_areas(arguments.lef)
    spares = Spares(arguments.config)
    instances = read_design(arguments.design)
    if not instances:
        raise SystemExit(f"error: no instance found in {arguments.design}")

    counts, area = collections.Counter(), collections.Counter()
    flops, physical, macros = collections.Counter(), 0, 0
    spare_counts, spare_area = collections.Counter(), collections.Counter()
    modules = collections.defaultdict(set)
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
        if spares.is_spare(instance):
            module = spares.module_of(instance, master)
            base, flavour = split_name(master)
            spare_counts[(base, flavour)] += 1
            spare_area[base] += areas[master]
            if cell_kind(base) == "logic":
                modules[module].add(flavour)
            else:
                modules.setdefault(module, set())
            continue
        unit = unit_of(instance)
        counts[unit] += 1
        area[unit] += areas[master]
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
    if missing:
        raise SystemExit(f"error: no LEF size for {', '.join(sorted(missing)[:5])}")

    # Function cells by unit
    print(f"{'unit':<28s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for unit in sorted(counts, key=lambda name: -counts[name]):
        print(f"{unit:<28s} {counts[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
    function = (sum(counts.values()), sum(flops.values()), sum(area.values()))
    print(f"{'function total':<28s} {function[0]:8d} {function[1]:7d} {function[2]:10.1f}")
    print()

    # Spare cells by type and threshold
    if not spare_counts:
        print(f"spare cells                  none (no instance named {spares.prefix}*)")
        spare = (0, 0, 0.0)
    else:
        bases = sorted({base for base, _ in spare_counts}, key=lambda base: (KINDS.index(cell_kind(base)), base))
        print(f"{'spare cell':<28s} {'LVT':>8s} {'SLVT':>7s} {'area um2':>10s}")
        for base in bases:
            print(f"{base:<28s} {spare_counts[(base, 'LVT')]:8d} {spare_counts[(base, 'SLVT')]:7d} "
                  f"{spare_area[base]:10.1f}")
        others = {key: count for key, count in spare_counts.items() if key[1] not in ("LVT", "SLVT")}
        for (base, flavour), count in sorted(others.items()):
            print(f"{base + ' ' + flavour:<28s} {count:8d} {'':7s} (neither LVT nor SLVT)")
        spare_flops = sum(count for (base, _), count in spare_counts.items() if cell_kind(base) == "flop")
        spare = (sum(spare_counts.values()), spare_flops, sum(spare_area.values()))
        print(f"{'spare total':<28s} {spare[0]:8d} {spare[1]:7d} {spare[2]:10.1f}")
        logic = collections.Counter("/".join(sorted(flavours)) or "none" for flavours in modules.values())
        print(f"spare modules {len(modules)}, logic cells "
              + ", ".join(f"{flavour} in {count}" for flavour, count in sorted(logic.items())))
    print()

    print(f"{'total, function and spare':<28s} {function[0] + spare[0]:8d} {function[1] + spare[1]:7d} "
          f"{function[2] + spare[2]:10.1f}")
    print(f"macros {macros}, fill, tap and decap cells {physical} (not counted)")


if __name__ == "__main__":
    main()
