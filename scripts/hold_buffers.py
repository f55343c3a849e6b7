#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_buffers.py  Hold buffers by stage, load class and chain
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import sys

MACROS = ("fakeram", "fakeregfile")
FLOPS = ("DFF", "SDF")
CLASSES = ("scan input", "flop D", "macro input", "output port", "logic", "mixed")


def read_listing(path):
    if not os.path.isfile(path):
        raise SystemExit(f"error: no listing {path}")
    flops = {}
    holds = collections.defaultdict(list)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            # Brackets in names come escaped in some lines and bare in others.
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields[0] == "flop" and len(fields) == 5:
                flops[fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
            elif fields[0] == "hold" and len(fields) == 8:
                holds[fields[1]].append((fields[5], fields[6], fields[7]))
            else:
                raise SystemExit(f"error: {path}:{number}: unparsed line {line.strip()[:60]!r}")
    if not flops:
        raise SystemExit(f"error: {path}: no scan chain listed")
    return flops, holds


def sink_class(load, pin, master):
    if pin == "port":
        return "output port"
    if pin == "SI":
        return "scan input"
    if master.startswith(MACROS):
        return "macro input"
    if pin == "D" and master.startswith(FLOPS):
        return "flop D"
    return "logic"


# Pins at the end of a run of hold buffers
def end_sinks(name, holds, trail=()):
    sinks = []
    for load, pin, master in holds[name]:
        if load in holds and load not in trail:
            sinks.extend(end_sinks(load, holds, trail + (name,)))
        elif load != "none":
            sinks.append((load, pin, master))
    return sinks


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    print(title)
    for row in [header, *rows]:
        print("  " + "  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser(description="Counts hold buffers from listings of the stage databases.")
    parser.add_argument("listings", nargs="+", help="listings in stage order, the last one classified")
    arguments = parser.parse_args()

    stages = [(os.path.splitext(os.path.basename(path))[0], *read_listing(path)) for path in arguments.listings]

    # New and removed buffers at each stage
    rows = []
    previous = set()
    for stage, _flops, holds in stages:
        present = set(holds)
        rows.append((stage, len(present), len(present - previous), len(previous - present)))
        previous = present
    table("Hold buffers by stage", ("stage", "present", "added", "removed"), rows)

    stage, flops, holds = stages[-1]
    introduced = {}
    for name in holds:
        introduced[name] = next(earlier for earlier, _flops, earlier_holds in stages if name in earlier_holds)

    # Load class of each buffer, through runs of hold buffers
    by_position = {(chain, position): name for name, (chain, position, _clock) in flops.items()}
    classes = {}
    chains = collections.Counter()
    leaf_buffers = collections.Counter()
    for name in holds:
        sinks = end_sinks(name, holds)
        kinds = {sink_class(*sink) for sink in sinks}
        classes[name] = kinds.pop() if len(kinds) == 1 else "mixed"
        if classes[name] != "scan input":
            continue
        for load, _pin, _master in sinks:
            chain, position, clock = flops.get(load, (None, None, None))
            chains[chain] += 1
            if not position:
                leaf_buffers["from scan_in"] += 1
                continue
            launch = by_position[(chain, position - 1)]
            leaf_buffers["same leaf" if flops[launch][2] == clock else "other leaf"] += 1

    rows = []
    for kind in CLASSES:
        counts = [sum(1 for name in holds if classes[name] == kind and introduced[name] == earlier)
                  for earlier, _flops, _holds in stages]
        rows.append((kind, *counts, sum(counts)))
    rows.append(("all", *(sum(1 for name in holds if introduced[name] == earlier) for earlier, _f, _h in stages),
                 len(holds)))
    table(f"Hold buffers of {stage} by load class and stage added",
          ("class", *(earlier for earlier, _f, _h in stages), "all"), rows)

    # Shift hops within one leaf net against hops across leaves
    hops = collections.Counter()
    lengths = collections.Counter()
    for name, (chain, position, clock) in flops.items():
        lengths[chain] += 1
        if not position:
            hops["from scan_in"] += 1
        else:
            launch = by_position[(chain, position - 1)]
            hops["same leaf" if flops[launch][2] == clock else "other leaf"] += 1
    rows = [(chain, lengths[chain], chains[chain]) for chain in sorted(lengths)]
    if None in chains:
        rows.append(("off chain", 0, chains[None]))
    table("Scan input hold buffers by chain", ("chain", "flops", "buffers"), rows)
    table("Shift hops by clock net of launch and capture flop", ("hops", "count", "hold buffers"),
          [(kind, hops[kind], leaf_buffers[kind]) for kind in ("from scan_in", "same leaf", "other leaf")])
    return 0


if __name__ == "__main__":
    sys.exit(main())
