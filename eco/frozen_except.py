#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# frozen_except.py  Start cells of an ECO for the frozen check
# ---------------------------------------------------------------------------

import argparse
import re

MARKER = "# Start cells that the ECO removes, written by make llr-q52-frozen"


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] except list from the ECO's changes.")
    parser.add_argument("changes", help="the ECO's list of removed, resized and moved cells")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    arguments = parser.parse_args()

    names = []
    for line in open(arguments.changes):
        if not line.strip():
            continue
        kind, name = line.split()
        if kind not in ("removed", "resized", "moved"):
            raise SystemExit(f"error: unreadable change '{line.strip()}'")
        names.append(name)
    if not names:
        raise SystemExit(f"error: {arguments.changes} lists no change")

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(MARKER) + r"\nexcept = \[\n.*?^\]\n", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"error: {arguments.config} has no single generated except list")
    listed = "".join(f'    "{name}",\n' for name in sorted(names))
    text = pattern.sub(lambda _match: f"{MARKER}\nexcept = [\n{listed}]\n", text)
    open(arguments.config, "w").write(text)
    print(f"{len(names)} start cells listed in {arguments.config}")


if __name__ == "__main__":
    main()
