#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_variant.py  Sign-off configuration with other feed points or files
# ---------------------------------------------------------------------------

import argparse
import re

MARKER = "# Feed points written by scripts/power_sources.py"


def main():
    parser = argparse.ArgumentParser(description="Copy the sign-off configuration with a new [power] block or files.")
    parser.add_argument("config")
    parser.add_argument("--power", help="[power] block written by power_sources.py")
    parser.add_argument("--def", dest="def_file", help="layout DEF in place of [files] def")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.config, encoding="utf-8").read()
    if MARKER not in text:
        raise SystemExit(f"error: {arguments.config} has no generated [power] block")

    if arguments.power:
        block = open(arguments.power, encoding="utf-8").read()
        if not block.startswith(MARKER) or "sources.VDD" not in block or "sources.VSS" not in block:
            raise SystemExit(f"error: {arguments.power} is not a [power] block with both rails")
        text = text[:text.index(MARKER)] + block

    if arguments.def_file:
        text, count = re.subn(r'(?m)^def(\s*)= ".*"$', f'def\\1= "{arguments.def_file}"', text)
        if count != 1:
            raise SystemExit(f"error: {arguments.config} has {count} def entries")

    open(arguments.out, "w", encoding="utf-8").write(text)


if __name__ == "__main__":
    main()
