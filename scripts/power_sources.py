#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_sources.py  Supply feed points under the bump pads
# ---------------------------------------------------------------------------

import argparse
import math
import re

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 2.0
SWEEP_STEP = 1.0

# The VSS array stands half a pitch from the VDD array in both directions
RAIL_SHIFT = {"VDD": (0.0, 0.0), "VSS": (BUMP_PITCH / 2, BUMP_PITCH / 2)}


def macro_sizes(paths):
    """Width and height of each macro in the abstracts."""
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match[1]] = (float(match[3]), float(match[4]))
    return sizes


def read_def(path, layer, sizes):
    """Die box, macro centres and the supply straps on one layer, in um."""
    text = open(path, encoding="utf-8", errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    macros = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        if match[2] not in sizes:
            raise SystemExit(f"error: no abstract gives the size of {match[2]}")
        width, height = sizes[match[2]]
        macros[match[1]] = (match[2], int(match[3]) / units + width / 2, int(match[4]) / units + height / 2)

    straps = {}
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" not in block and "USE GROUND" not in block:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        for match in re.finditer(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(value) for value in match.groups())
            straps.setdefault(name, []).append((
                (int(place[1]) + min(x1, x2)) / units, (int(place[2]) + min(y1, y2)) / units,
                (int(place[1]) + max(x1, x2)) / units, (int(place[2]) + max(y1, y2)) / units))
    if sorted(straps) != ["VDD", "VSS"]:
        raise SystemExit(f"error: supply straps on {layer}: {sorted(straps)}")
    return die, macros, straps


def pad_centres(die, net, offset):
    """Centres of the rail's pads that fall on the die for one array offset."""
    x0, y0, x1, y1 = die
    shift_x, shift_y = RAIL_SHIFT[net]
    start_x = x0 + (offset[0] + shift_x) % BUMP_PITCH
    start_y = y0 + (offset[1] + shift_y) % BUMP_PITCH
    centres = []
    x = start_x
    while x < x1:
        y = start_y
        while y < y1:
            centres.append((x, y))
            y += BUMP_PITCH
        x += BUMP_PITCH
    return centres


def feed_points(die, straps, centres):
    """Points along every strap of the rail inside each pad and the die."""
    points = []
    half = PAD_SIZE / 2
    for centre_x, centre_y in centres:
        left = max(centre_x - half, die[0])
        right = min(centre_x + half, die[2])
        bottom = max(centre_y - half, die[1])
        top = min(centre_y + half, die[3])
        for strap in straps:
            if strap[0] < left or strap[2] > right:
                continue
            low = max(bottom, strap[1]) + POINT_STEP / 2
            high = min(top, strap[3])
            y = low
            while y <= high:
                points.append(((strap[0] + strap[2]) / 2, y))
                y += POINT_STEP
    return points


def farthest_macro(macros, centres):
    """Largest distance from a macro's centre to its nearest pad."""
    worst = 0.0
    for _, x, y in macros.values():
        worst = max(worst, min(math.hypot(x - px, y - py) for px, py in centres))
    return worst


def sweep(die, macros, net):
    """Every offset on the sweep grid with its pad count and farthest macro."""
    rows = []
    steps = int(BUMP_PITCH / SWEEP_STEP)
    for i in range(steps):
        for j in range(steps):
            offset = (i * SWEEP_STEP, j * SWEEP_STEP)
            centres = pad_centres(die, net, offset)
            rows.append((len(centres), farthest_macro(macros, centres), offset))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Feed points of a bump array over the block, by offset.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the macros")
    parser.add_argument("--offset", nargs=2, type=float, metavar=("X", "Y"),
                        help="VDD pad centre nearest the die origin, in um; default: each rail's worst")
    parser.add_argument("--extremes", action="store_true", help="list the extreme offsets of each rail")
    arguments = parser.parse_args()

    die, macros, straps = read_def(arguments.def_file, arguments.layer, macro_sizes(arguments.lef))
    if not macros:
        raise SystemExit("error: no macro in the DEF")

    # Worst offset: fewest pads, then the farthest macro from its nearest pad
    chosen = {}
    for net in ("VDD", "VSS"):
        rows = sweep(die, macros, net)
        fewest = min(row[0] for row in rows)
        worst = max((row for row in rows if row[0] == fewest), key=lambda row: (row[1], row[2]))
        most = max(row[0] for row in rows)
        best = min((row for row in rows if row[0] == most), key=lambda row: (row[1], row[2]))
        if arguments.extremes:
            print(f"{net}: fewest pads {fewest} (farthest macro {worst[1]:.1f} um at offset "
                  f"{worst[2][0]:g} {worst[2][1]:g}), most pads {most} (farthest macro {best[1]:.1f} um "
                  f"at offset {best[2][0]:g} {best[2][1]:g})")
        chosen[net] = tuple(arguments.offset) if arguments.offset else worst[2]
    if arguments.extremes:
        return

    print(f"# Feed points written by scripts/power_sources.py: {PAD_SIZE:g} um pads, "
          f"{BUMP_PITCH:g} um apart for each rail, points every {POINT_STEP:g} um on the {arguments.layer} "
          f"straps under each pad")
    print("[power]")
    print('mode = "func"')
    for net in ("VDD", "VSS"):
        centres = pad_centres(die, net, chosen[net])
        points = feed_points(die, straps[net], centres)
        if not points:
            raise SystemExit(f"error: no {net} strap lies under a pad")
        print(f"# {net}: array offset {chosen[net][0]:g} {chosen[net][1]:g} um, {len(centres)} pads, "
              f"farthest macro {farthest_macro(macros, centres):.1f} um from a pad")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'    ["{arguments.layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
