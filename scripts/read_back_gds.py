#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# read_back_gds.py  Read the hand-off GDS against the abstract's pins
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

TOLERANCE = 0.001


def read_abstract(path):
    """Macro name, size and the pin shapes {name: [(layer, x1, y1, x2, y2)]} of a LEF abstract."""
    name, size, pins = None, None, {}
    pin, layer = None, None
    with open(path, encoding="utf-8") as reader:
        for line in reader:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if name is None or size is None or not pins:
        sys.exit(f"error: {path} holds no macro with a size and pins")
    return name, size, pins


def label_layers(path):
    """{LEF layer: (GDS layer, datatype)} of the labels, from the platform's layer map."""
    with open(path, encoding="utf-8") as reader:
        text = reader.read()
    found = {match[1]: (int(match[2]), int(match[3]))
             for match in re.finditer(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text)}
    if not found:
        sys.exit(f"error: no label layers in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS against the abstract")
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()

    name, size, pins = read_abstract(arguments.lef)
    labels_by_layer = label_layers(arguments.layer_map)

    layout = db.Layout()
    layout.read(arguments.gds)
    errors = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        sys.exit(f"error: the top cells are {tops}, not {name} alone")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE \
            or abs(box.right - size[0]) > TOLERANCE or abs(box.top - size[1]) > TOLERANCE:
        errors.append(f"the top cell spans {box}, the abstract 0,0;{size[0]},{size[1]}")

    # Pin labels of the top cell
    labels = {}
    for layer_name, (layer, datatype) in labels_by_layer.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer_name, shape.text_dpos))

    for pin, shapes in sorted(pins.items()):
        found = labels.get(pin, [])
        placed = [(layer, point) for layer, point in found
                  if any(layer == shape[0]
                         and shape[1] - TOLERANCE <= point.x <= shape[3] + TOLERANCE
                         and shape[2] - TOLERANCE <= point.y <= shape[4] + TOLERANCE for shape in shapes)]
        if not found:
            errors.append(f"pin {pin} has no label")
        elif not placed:
            errors.append(f"the label of pin {pin} lies off its {shapes[0][0]} shapes")
    for label in sorted(set(labels) - set(pins)):
        errors.append(f"label {label} names no pin of the abstract")

    # Macros without layout stay empty in the GDS
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(1)
    layers = sorted({shapes[0][0] for shapes in pins.values()})
    print(f"read back GDS: top cell {name}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(pins)} pin labels on {', '.join(layers)} as in the abstract, "
          f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
