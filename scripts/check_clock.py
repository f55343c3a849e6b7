#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clock.py  Insertion delay and skew of clk against the targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS      = 80.0
CORNERS          = ("slow", "fast")


def arrival_table(text):
    rows = {}
    pattern = re.compile(r"^\s+(\w+)\s+(registers|macros|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
    inside = False
    for line in text.splitlines():
        if line.startswith("Clock clk arrival"):
            inside = True
            continue
        if inside:
            if line.strip().startswith("corner"):
                continue
            match = pattern.match(line)
            if not match:
                inside = False
                continue
            corner, sinks = match.group(1), match.group(2)
            rows[(corner, sinks)] = [float(value) for value in match.groups()[3:]]
    return rows


def latest_latency(text):
    values = [float(value) for value in re.findall(r"^\s+[-\d.]+\s+([-\d.]+) latency\s*$", text, re.M)]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="Holds the clk tree of a final timing report to its targets.")
    parser.add_argument("report")
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    rows = arrival_table(text)
    failures = []

    # Spread over every flop and macro clock pin, at each corner
    for corner in CORNERS:
        row = rows.get((corner, "all"))
        if row is None:
            failures.append(f"no arrival row for the {corner} corner")
            continue
        low, mean, high, spread = row
        print(f"{corner:5}  sinks min {low:6.1f}  mean {mean:6.1f}  max {high:6.1f}  spread {spread:5.1f} ps")
        if spread > SKEW_MAX_PS:
            failures.append(f"{corner}: skew {spread:.1f} ps over {SKEW_MAX_PS:.0f}")

    # Latest insertion with the late derate, slow corner
    latest = latest_latency(text)
    if latest is None:
        failures.append("no latency report")
    else:
        print(f"latest insertion with late derate {latest:.1f} ps (at most {INSERTION_MAX_PS:.0f})")
        if latest > INSERTION_MAX_PS:
            failures.append(f"insertion {latest:.1f} ps over {INSERTION_MAX_PS:.0f}")

    for failure in failures:
        print(f"error: {failure}")
    print("CLOCK FAIL" if failures else "CLOCK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
