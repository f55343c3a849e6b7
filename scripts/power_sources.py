#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_sources.py  Supply feed points under the bump pads
# ---------------------------------------------------------------------------

import argparse
import re

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 6.0


def supply_straps(path, layer):
    """Centre x of each vertical strap of the supply pins on one layer, by net."""
    straps = {}
    text = open(path, encoding="utf-8", errors="replace").read()
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" not in block and "USE GROUND" not in block:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        for match in re.finditer(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(value) for value in match.groups())
            straps.setdefault(name, []).append({
                "x": (int(place[1]) + (x1 + x2) / 2) / 1000.0,
                "y": ((int(place[2]) + y1) / 1000.0, (int(place[2]) + y2) / 1000.0)})
    return straps


def main():
    parser = argparse.ArgumentParser(description="Write the [power] sources for pads on a regular bump grid.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    arguments = parser.parse_args()

    straps = supply_straps(arguments.def_file, arguments.layer)
    if sorted(straps) != ["VDD", "VSS"]:
        raise SystemExit(f"error: supply straps on {arguments.layer}: {sorted(straps)}")

    # Pads of each rail stand on every other strap of that rail, rails alternating column by column
    print(f"# Feed points written by scripts/power_sources.py: {PAD_SIZE:g} um pads, "
          f"{BUMP_PITCH:g} um apart for each rail")
    print("[power]")
    print('mode = "func"')
    for net, offset in (("VDD", 0), ("VSS", 1)):
        columns = sorted(straps[net], key=lambda strap: strap["x"])
        points = []
        for strap in columns[offset::2]:
            low, high = strap["y"]
            centre = low + BUMP_PITCH / 2 + (BUMP_PITCH / 2 if offset else 0)
            while centre + PAD_SIZE / 2 <= high:
                for step in (-POINT_STEP, 0.0, POINT_STEP):
                    points.append(f'["{arguments.layer}", {strap["x"]:.3f}, {centre + step:.3f}]')
                centre += BUMP_PITCH
        if not points:
            raise SystemExit(f"error: no pad fits on the {net} straps")
        print(f"sources.{net} = [")
        for point in points:
            print(f"    {point},")
        print("]")


if __name__ == "__main__":
    main()
