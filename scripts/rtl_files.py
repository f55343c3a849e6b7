#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py  RTL sources for synthesis, without the macro models
# ---------------------------------------------------------------------------

import json
import os
import sys


def listed_files():
    if os.path.isfile("design.json"):
        return json.load(open("design.json"))["files"]
    if os.path.isfile("rtl/files.f"):
        lines = (line.split("//")[0].strip() for line in open("rtl/files.f"))
        return [line for line in lines if line]
    raise SystemExit("error: neither design.json nor rtl/files.f lists the RTL")


def main():
    # The macros are library cells in synthesis; their models and cell copies serve simulation only
    files = [name for name in listed_files() if name.startswith("rtl/") and not name.startswith("rtl/macros/")]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print(f"error: missing RTL files {' '.join(missing)}", file=sys.stderr)
    print(" ".join(files))


if __name__ == "__main__":
    main()
