#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_map.py  Picture of the static drop at every supply pin
# ---------------------------------------------------------------------------

import argparse
import csv
import struct
import zlib


def write_png(path, width, height, rows):
    """Eight-bit RGB picture from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop in each bin of a sign-off voltage table.")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's drop check")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts, 0 for a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    columns = int(arguments.die[0] / arguments.bin) + 1
    rows = int(arguments.die[1] / arguments.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(arguments.voltages, newline="") as stream:
        for record in csv.DictReader(stream):
            drop = abs(arguments.supply - float(record["Voltage"])) * 1000.0
            column = int(float(record["X location"]) / arguments.bin)
            row = int(float(record["Y location"]) / arguments.bin)
            if not (0 <= column < columns and 0 <= row < rows):
                raise SystemExit(f"error: pin outside the die: {record}")
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        raise SystemExit(f"error: no pin in {arguments.voltages}")

    picture = []
    for row in reversed(worst):
        picture.append([(255, 255, 255) if drop is None else colour(drop / arguments.scale_mv) for drop in row])
    write_png(arguments.out, columns, rows, picture)
    peak = max(drop for row in worst for drop in row if drop is not None)
    print(f"{count} pins, worst drop {peak:.1f} mV, red at {arguments.scale_mv:g} mV")


if __name__ == "__main__":
    main()
