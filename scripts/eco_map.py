#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_map.py  Picture of a metal-only ECO's cells and routes
# ---------------------------------------------------------------------------

import argparse
import re
import sys

from drop_map import write_png

LAYER_COLOURS = {"M1": (150, 150, 150), "M2": (31, 119, 180), "M3": (214, 39, 40), "M4": (44, 160, 44),
                 "M5": (148, 103, 189), "M6": (255, 127, 14), "M7": (140, 86, 75), "M8": (227, 119, 194),
                 "M9": (23, 190, 207)}
BACKGROUND = (255, 255, 255)
MACRO = (225, 225, 225)
CELL = (0, 0, 0)
OTHER_NET = (205, 205, 205)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_used(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 2)
            if len(fields) != 3:
                sys.exit(f"error: unreadable line in {path}: {line.rstrip()}")
            used[fields[0]] = (fields[1], fields[2].strip())
    if not used:
        sys.exit(f"error: {path} lists no spare cell")
    return used


def sections(path):
    """Yield (section, statement) for the COMPONENTS, PINS and NETS statements of a DEF."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "UNITS":
                yield "UNITS", words
            if words[0] == "DIEAREA":
                yield "DIEAREA", words
            if section is None:
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def route_segments(words, units):
    """Straight segments of a net's ROUTED part, in um, with their layers."""
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            if last is not None and layer is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index += 4 if words[index + 3] == ")" else 5
            continue
        index += 1
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--used", required=True, help="used spare list of the ECO")
    parser.add_argument("--net-prefix", default="llr_clip_", help="nets that the ECO made")
    parser.add_argument("--port", action="append", default=[], help="port whose net the ECO rewired")
    parser.add_argument("--net", action="append", default=[], help="other net that carries the change")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = read_used(args.used)
    sizes = macro_sizes(args.lef)
    units = 1000
    die = None
    cells = {}
    macros = {}
    pins = {}
    nets = {}
    for section, words in sections(args.def_file):
        if section == "UNITS":
            units = int(words[3])
        elif section == "DIEAREA":
            die = (int(words[2]) / units, int(words[3]) / units, int(words[6]) / units, int(words[7]) / units)
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if not match:
                continue
            place = (int(match.group(1)) / units, int(match.group(2)) / units)
            if name in used:
                cells[name] = place
            elif master.startswith("fake"):
                if master not in sizes:
                    sys.exit(f"error: no LEF gives the size of {master}")
                macros[name] = place + sizes[master]
        elif section == "PINS":
            if words[1] in args.port:
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                pins[words[1]] = (int(match.group(1)) / units, int(match.group(2)) / units)
        elif section == "NETS":
            name = words[1]
            text = " ".join(words)
            members = set(re.findall(r"\( (\S+) \S+ \)", text.split("+")[0]))
            if name.startswith(args.net_prefix) or members & set(used) or name in args.port + args.net:
                if "+ ROUTED" in text:
                    nets[name] = route_segments(words[words.index("+"):], units)
    missing = sorted(set(used) - set(cells))
    if missing:
        sys.exit(f"error: used spares missing from {args.def_file}: {' '.join(missing)}")
    if die is None or not nets:
        sys.exit(f"error: {args.def_file} has no die area or none of the ECO's routed nets")

    own = {name for name in nets if name.startswith(args.net_prefix) or name in args.port + args.net}
    points = [point for name in own for _, start, end in nets[name] for point in (start, end)]
    points += list(cells.values()) + list(pins.values())
    x_min = max(die[0], min(x for x, _ in points) - 8)
    x_max = min(die[2], max(x for x, _ in points) + 8)
    y_min = max(die[1], min(y for _, y in points) - 8)
    y_max = min(die[3], max(y for _, y in points) + 8)

    scale = args.scale
    width = int((x_max - x_min) * scale) + 1
    height = int((y_max - y_min) * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def paint(x, y, colour):
        column = int(round((x - x_min) * scale))
        row = height - 1 - int(round((y - y_min) * scale))
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = colour

    def box(x0, y0, x1, y1, colour):
        for row in range(int((y0 - y_min) * scale), int((y1 - y_min) * scale) + 1):
            for column in range(int((x0 - x_min) * scale), int((x1 - x_min) * scale) + 1):
                paint(x_min + column / scale, y_min + row / scale, colour)

    for x, y, macro_width, macro_height in macros.values():
        box(max(x, x_min), max(y, y_min), min(x + macro_width, x_max), min(y + macro_height, y_max), MACRO)
    layers = set()
    for name in sorted(nets, key=lambda name: name in own):
        for layer, start, end in nets[name]:
            colour = LAYER_COLOURS.get(layer, CELL) if name in own else OTHER_NET
            if name in own:
                layers.add(layer)
            steps = max(1, int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * scale * 2))
            for step in range(steps + 1):
                x = start[0] + (end[0] - start[0]) * step / steps
                y = start[1] + (end[1] - start[1]) * step / steps
                box(x - 0.5 / scale, y - 0.5 / scale, x + 0.5 / scale, y + 0.5 / scale, colour)
    for name, (x, y) in cells.items():
        size = 0.9 if used[name][0].startswith("SDF") else 0.5
        box(x - size, y - size, x + size, y + size, CELL)
    for x, y in pins.values():
        box(x - 1.2, y - 0.4, x, y + 0.4, CELL)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(cells)} spare cells, {len(nets)} nets, layers {' '.join(sorted(layers))}, "
          f"x {x_min:.1f} to {x_max:.1f} um, y {y_min:.1f} to {y_max:.1f} um")


if __name__ == "__main__":
    main()
