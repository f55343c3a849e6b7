#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_map.py  Picture of the spare modules over the placed cells
# ---------------------------------------------------------------------------

import argparse
import collections

from drop_map import write_png
from spare_cells import Spares, def_components, lef_sizes, spare_modules

BACKGROUND = (255, 255, 255)
MACRO      = (120, 120, 120)
COLOURS    = {"LVT": (0, 90, 200), "SLVT": (220, 40, 30)}


def main():
    parser = argparse.ArgumentParser(description="Draw the spare modules of a DEF over its cell density.")
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spares = Spares()
    sizes = lef_sizes(arguments.lef)
    components = def_components(arguments.def_file)
    width = int(arguments.die[0] * arguments.scale) + 1
    height = int(arguments.die[1] * arguments.scale) + 1

    # Cell density in 2 um bins, grey
    bin_size = 2.0
    density = collections.Counter()
    macros = []
    for component in components:
        if component.x is None or spares.is_spare(component.name):
            continue
        if component.master not in sizes:
            raise SystemExit(f"error: no LEF size for {component.master} of {component.name}")
        cell_width, cell_height = sizes[component.master]
        if component.master.startswith("fake"):
            if component.orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            macros.append((component.x, component.y, component.x + cell_width, component.y + cell_height))
        elif not component.master.startswith(("TAPCELL", "FILLER", "DECAP")):
            density[(int(component.x // bin_size), int(component.y // bin_size))] += cell_width * cell_height
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (column, row), area in density.items():
        shade = 255 - int(min(1.0, area / bin_size ** 2) * 110)
        for y in range(int(row * bin_size * arguments.scale), int((row + 1) * bin_size * arguments.scale)):
            for x in range(int(column * bin_size * arguments.scale), int((column + 1) * bin_size * arguments.scale)):
                if 0 <= x < width and 0 <= y < height:
                    pixels[height - 1 - y][x] = (shade, shade, shade)

    # Macros, then each module's box in its logic threshold's colour
    def fill(box, colour, margin=0.0):
        x0, y0, x1, y1 = box
        for y in range(int((y0 - margin) * arguments.scale), int((y1 + margin) * arguments.scale) + 1):
            for x in range(int((x0 - margin) * arguments.scale), int((x1 + margin) * arguments.scale) + 1):
                if 0 <= x < width and 0 <= y < height:
                    pixels[height - 1 - y][x] = colour

    for box in macros:
        fill(box, MACRO)
    modules = spare_modules(components, spares, sizes)
    if not modules:
        raise SystemExit(f"error: no spare module in {arguments.def_file}")
    for module in modules:
        flavours = module.flavours("logic")
        fill(module.box, COLOURS["SLVT" if "SLVT" in flavours else "LVT"], margin=0.8)
    write_png(arguments.out, width, height, pixels)
    print(f"{len(modules)} spare modules drawn to {arguments.out}")


if __name__ == "__main__":
    main()
