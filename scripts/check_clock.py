#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clock.py  Insertion delay, skew and gate arrivals of clk
# ---------------------------------------------------------------------------

import argparse
import re
import statistics
import sys

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS      = 80.0
PORT_OFFSET_PS   = 25.0
GATE_MASTER      = re.compile(r"^ICG")


def read_table(path):
    """Corners, sink rows and gate rows of a table that flow/scripts/clock_sinks.tcl wrote."""
    corners, sinks, gates, problems = None, [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "clock" and "corners" in words:
            corners = words[words.index("corners") + 1:]
            continue
        if words[0] == "record":
            continue
        if corners is None:
            problems.append(f"line {number}: a row before the corners line")
            continue
        if words[0] not in ("sink", "gate") or len(words) != 6 + 2 * len(corners):
            problems.append(f"line {number} unread")
            continue
        try:
            times = [float(word) for word in words[6:]]
        except ValueError:
            problems.append(f"line {number}: arrival not a number")
            continue
        row = {"pin": words[1], "kind": words[2], "number": int(words[3]), "master": words[4],
               "gate": words[5], "times": dict(zip(corners, zip(times[0::2], times[1::2])))}
        (sinks if words[0] == "sink" else gates).append(row)
    return corners or [], sinks, gates, problems


def midway(row, corner):
    early, late = row["times"][corner]
    return (early + late) / 2.0


def main():
    parser = argparse.ArgumentParser(description="Holds the clk tree of one stage's arrival table to its targets.")
    parser.add_argument("table", help="STAGE_clock_sinks.txt from flow/scripts/clock_sinks.tcl")
    arguments = parser.parse_args()

    corners, sinks, gates, failures = read_table(arguments.table)
    if not corners:
        failures.append("no corners line, so not a table of clock_sinks.tcl")
    if not sinks:
        failures.append("no sink row")

    # A gate's clock pin is the capture point of its enable path, never a sink
    gate_pins = {row["pin"] for row in gates}
    counted = [row["pin"] for row in sinks if GATE_MASTER.match(row["master"]) or row["pin"] in gate_pins]
    if counted:
        failures.append(f"{len(counted)} clock gate pins counted as sinks, such as {counted[0]}")
    unknown = sorted({row["gate"] for row in sinks if row["gate"] != "-"} - {row["pin"].rsplit("/", 1)[0]
                                                                           for row in gates})
    if unknown:
        failures.append(f"sinks behind {len(unknown)} gates without a gate row, such as {unknown[0]}")
    behind = sum(row["gate"] != "-" for row in sinks)
    # A sink row's number is its port flag, a gate row's the count of its sinks
    counted_behind = sum(row["number"] for row in gates)
    if counted_behind != behind:
        failures.append(f"gate rows count {counted_behind} sinks, the sink rows {behind}")

    # Sinks at each corner: insertion is the latest late arrival, skew the spread of midway arrivals
    kinds = {kind: sum(row["kind"] == kind for row in sinks) for kind in ("flop", "macro")}
    print(f"sinks {len(sinks)} ({kinds['flop']} flop, {kinds['macro']} macro clock pins), {behind} behind a gate")
    for corner in corners if sinks else []:
        values = [midway(row, corner) for row in sinks]
        latest = max(row["times"][corner][1] for row in sinks)
        low, mean, high = min(values), statistics.fmean(values), max(values)
        print(f"{corner:5}  insertion {latest:6.1f}  midway min {low:6.1f}  mean {mean:6.1f}  max {high:6.1f}  "
              f"skew {high - low:5.1f} ps")
        if latest > INSERTION_MAX_PS:
            failures.append(f"{corner}: insertion {latest:.1f} ps over {INSERTION_MAX_PS:.0f}")
        if high - low > SKEW_MAX_PS:
            failures.append(f"{corner}: skew {high - low:.1f} ps over {SKEW_MAX_PS:.0f}")

        # Port registers stay near the mean arrival of every sink
        offsets = [(midway(row, corner) - mean, row["pin"]) for row in sinks if row["number"] and row["kind"] == "flop"]
        if not offsets:
            failures.append(f"{corner}: no port register")
            continue
        worst = max(offsets, key=lambda item: abs(item[0]))
        print(f"{corner:5}  port registers {len(offsets)} from {min(offsets)[0]:+.1f} to {max(offsets)[0]:+.1f} ps "
              f"of the mean")
        if abs(worst[0]) > PORT_OFFSET_PS:
            failures.append(f"{corner}: port register {worst[1]} {worst[0]:+.1f} ps from the mean, over "
                            f"{PORT_OFFSET_PS:.0f}")

    # Gates apart: their pin arrivals and the lead of each pin ahead of its own sinks
    by_gate = {}
    for row in sinks:
        by_gate.setdefault(row["gate"], []).append(row)
    gate_kinds = {kind: sum(row["kind"] == kind for row in gates) for kind in ("fine", "unit", "other")}
    print(f"gates {len(gates)} ({gate_kinds['fine']} fine, {gate_kinds['unit']} unit, {gate_kinds['other']} other), "
          f"capture points of the enable paths")
    for corner in corners if gates else []:
        values = [midway(row, corner) for row in gates]
        leads = []
        for row in gates:
            own = by_gate.get(row["pin"].rsplit("/", 1)[0], [])
            if own:
                leads.append((statistics.fmean(midway(sink, corner) for sink in own) - midway(row, corner), row["pin"]))
        lead = max(leads) if leads else (0.0, "no gate with sinks")
        print(f"{corner:5}  gate pins midway min {min(values):6.1f}  mean {statistics.fmean(values):6.1f}  "
              f"max {max(values):6.1f}  worst lead {lead[0]:5.1f} ps ({lead[1]})")

    for failure in failures:
        print(f"error: {failure}")
    print("CLOCK FAIL" if failures else "CLOCK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
