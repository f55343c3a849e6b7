#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# restrict_library.py  Derive the restricted Liberty set from the kit
# ---------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_rules import ban_reason, split_name  # noqa: E402

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNERS = ("SS", "TT", "FF")
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')

# Flops with Q have no scan twin, so synthesis and repair leave them out
DONT_USE_EXTRA = ("DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*")


def open_text(path, mode):
    if str(path).endswith(".gz"):
        return gzip.open(path, mode + "t", encoding="utf-8", compresslevel=6)
    return open(path, mode, encoding="utf-8")


class BraceCounter:
    """Brace depth of a Liberty file, read line by line; strings may span lines."""

    def __init__(self):
        self.depth = 0
        self.quoted = False

    def feed(self, line):
        for character in line:
            if character == '"':
                self.quoted = not self.quoted
            elif not self.quoted and character == "{":
                self.depth += 1
            elif not self.quoted and character == "}":
                self.depth -= 1
        return self.depth


def filter_library(source, target):
    """Copy one Liberty file without its banned cells; return kept and removed cell names."""
    kept, removed = [], {}
    braces = BraceCounter()
    skipping = False
    with open_text(source, "r") as reader, open_text(target, "w") as writer:
        for line in reader:
            if braces.depth == 1 and not skipping:
                match = CELL_START.match(line)
                if match:
                    reason = ban_reason(match[1])
                    if reason:
                        removed[match[1]] = reason
                        skipping = True
                    else:
                        kept.append(match[1])
            depth = braces.feed(line)
            if skipping:
                if depth == 1:
                    skipping = False
                continue
            writer.write(line)
    if braces.depth != 0 or braces.quoted:
        raise SystemExit(f"error: unbalanced braces in {source}")
    return kept, removed


def library_files(kit, flavours):
    for name in sorted(os.listdir(kit)):
        match = re.match(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_([A-Z]+)_nldm_\d+\.lib(\.gz)?$", name)
        if match and match[1] in GROUPS and match[2] in flavours and match[3] in CORNERS:
            yield name


def main():
    parser = argparse.ArgumentParser(description="Write the restricted Liberty files and the dont-use list.")
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--flavours", nargs="+", default=["LVT", "SLVT"])
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    if not kit.is_dir():
        raise SystemExit(f"error: no kit library folder {kit}")
    liberty = Path(arguments.out) / "NLDM"
    liberty.mkdir(parents=True, exist_ok=True)

    # Filtered copies
    names = list(library_files(kit, arguments.flavours))
    expected = len(GROUPS) * len(CORNERS) * len(arguments.flavours)
    if len(names) != expected:
        raise SystemExit(f"error: found {len(names)} kit libraries, expected {expected}")
    banned, kept_total = {}, 0
    for name in names:
        kept, removed = filter_library(kit / name, liberty / name)
        kept_total += len(kept)
        banned.update(removed)
        print(f"{name:52s} kept {len(kept):4d}  removed {len(removed):3d}")

    # Dont-use list
    dont_use = sorted(banned) + list(DONT_USE_EXTRA)
    (Path(arguments.out) / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    with open(Path(arguments.out) / "banned.tsv", "w") as table:
        for cell in sorted(banned):
            table.write(f"{cell}\t{split_name(cell)[1]}\t{banned[cell]}\n")

    print(f"restricted library: {kept_total} cells kept, {len(banned)} banned, "
          f"{len(dont_use)} dont-use entries in {arguments.out}/dont_use.txt")


if __name__ == "__main__":
    main()
