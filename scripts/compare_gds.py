#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_gds.py  Layer-by-layer comparison of two GDS files
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import time

import klayout.db as db

METAL = re.compile(r"^M\d+(\.(PIN|LABEL))?$")
VIA = re.compile(r"^V\d+(\.(PIN|LABEL))?$")


def read_layer_names(path):
    """{(layer, datatype): name} from the layer map of the kit's technology file."""
    with open(path, encoding="utf-8") as reader:
        text = reader.read()
    names = {}
    for match in re.finditer(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(match[2]), int(match[3]))] = match[1]
    if not any(METAL.match(name) for name in names.values()) or not any(VIA.match(name) for name in names.values()):
        sys.exit(f"error: {path} names no metal or via layer")
    return names


def read_layer_titles(path):
    """{(layer, datatype): title} of the other layers, from the kit's layer properties."""
    titles = {}
    if path:
        with open(path, encoding="utf-8") as reader:
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", reader.read()):
                titles[(int(match[1]), int(match[2]))] = match[3].replace(" drawing", "").replace(" ", ".")
    return titles


def layer_class(name):
    if METAL.match(name):
        return "metal"
    if VIA.match(name):
        return "via"
    return "base"


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"error: {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name and top_name not in tops or not top_name and len(tops) != 1:
        sys.exit(f"error: {path}: top cells {tops}, {top_name or 'one'} expected")
    return layout, layout.cell(top_name or tops[0])


class Difference(db.TileOutputReceiver):
    """Area, pieces and first place of one layer's XOR, summed over the tiles."""

    def __init__(self):
        self.area = 0
        self.pieces = 0
        self.first = None

    def put(self, _column, _row, _tile, region, _dbu, _clip):
        if region.is_empty():
            return
        self.area += region.area()
        self.pieces += region.count()
        box = region.bbox()
        if self.first is None or (box.left, box.bottom) < (self.first.left, self.first.bottom):
            self.first = box


def labels(layout, top, index):
    """Text labels of one layer over the whole hierarchy, as (string, x, y)."""
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer; only metal and via "
                                                 "layers may differ.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer-map", required=True, help="technology file of the kit with its layer map")
    parser.add_argument("--layer-properties", help="layer properties of the kit, for the names of the base layers")
    parser.add_argument("--top", help="top cell of both files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layer_map)
    titles = read_layer_titles(arguments.layer_properties)
    start = time.time()
    before, before_top = read_layout(arguments.before, arguments.top)
    after, after_top = read_layout(arguments.after, arguments.top or before_top.name)
    if before_top.name != after_top.name:
        sys.exit(f"error: top cells {before_top.name} and {after_top.name} differ")
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"error: database units {before.dbu} and {after.dbu} differ")
    print(f"read {arguments.before} and {arguments.after} in {time.time() - start:.1f} s, top cell {before_top.name}")

    # Every layer of either file, an empty one where the other file lacks it
    numbers = sorted({(info.layer, info.datatype) for layout in (before, after)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.dbu = before.dbu
    differences = {}
    for index, (layer, datatype) in enumerate(numbers):
        for tag, layout, top in (("a", before, before_top), ("b", after, after_top)):
            found = layout.find_layer(layer, datatype)
            if found is None:
                found = layout.layer(layer, datatype)
            processor.input(f"{tag}{index}", top.begin_shapes_rec(found))
        differences[(layer, datatype)] = Difference()
        processor.output(f"x{index}", differences[(layer, datatype)])
        # A layout within one tile is processed untiled, and _tile is nil then
        processor.queue(f"var x = a{index} ^ b{index}; _output(x{index}, _tile ? x & _tile : x)")
    processor.execute("GDS layer comparison")
    print(f"compared {len(numbers)} layers in {arguments.tile:g} um tiles on {arguments.threads} threads, "
          f"{time.time() - start:.1f} s")

    # Labels are not geometry, so they are compared as strings at their places
    moved_labels = {}
    for layer, datatype in numbers:
        first = labels(before, before_top, before.find_layer(layer, datatype))
        second = labels(after, after_top, after.find_layer(layer, datatype))
        changed = sum(((first - second) + (second - first)).values())
        if changed:
            moved_labels[(layer, datatype)] = changed
    print(f"labels compared, {time.time() - start:.1f} s")

    unit = before.dbu * before.dbu
    print(f"{'layer':<12s} {'gds':>7s} {'class':<6s} {'xor um2':>12s} {'pieces':>8s} {'labels':>7s} first difference")
    differing, base = [], []
    for key in numbers:
        name = names.get(key) or titles.get(key) or f"{key[0]}/{key[1]}"
        kind = layer_class(name) if key in names else "base"
        difference = differences[key]
        label_count = moved_labels.get(key, 0)
        if not difference.pieces and not label_count:
            print(f"{name:<12s} {key[0]:>4d}/{key[1]:<3d} {kind:<6s} {0:12.4f} {0:8d} {0:7d} same")
            continue
        differing.append(name)
        if kind == "base":
            base.append(name)
        first = difference.first
        place = (f"at {first.left * before.dbu:.3f} {first.bottom * before.dbu:.3f} um" if first
                 else "labels only")
        print(f"{name:<12s} {key[0]:>4d}/{key[1]:<3d} {kind:<6s} {difference.area * unit:12.4f} "
              f"{difference.pieces:8d} {label_count:7d} {place}")

    print(f"layers that differ: {', '.join(differing) or 'none'}")
    if base:
        print(f"GDS COMPARE FAIL  {len(base)} layers other than metal and via differ: {', '.join(base)}")
        return 1
    print(f"GDS COMPARE PASS  {len(differing)} of {len(numbers)} layers differ, metal and via layers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
