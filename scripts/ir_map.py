#!/usr/bin/env python3
"""Drop map of one supply net from sign-off's ir check, as a small PNG.

usage: ir_map.py VOLTAGE_CSV NOMINAL_V OUT.png [UM_PER_PIXEL]

VOLTAGE_CSV is ir/NET.voltage.csv of a sign-off run (one row per cell supply pin). NOMINAL_V is
the net's ideal voltage (0.7 for VDD, 0 for VSS). Each pixel shows the worst drop among the pins
in it, from dark blue (none) to red (the worst on the net); pixels with no pin stay white. A
legend bar along the bottom runs from no drop to the worst drop, which the script prints.
"""
import csv
import struct
import sys
import zlib

# dark blue, cyan, green, yellow, red
STOPS = [(0, 0, 140), (0, 190, 255), (40, 200, 40), (250, 220, 0), (220, 0, 0)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(STOPS) - 1)
    index = min(int(fraction), len(STOPS) - 2)
    part = fraction - index
    low, high = STOPS[index], STOPS[index + 1]
    return tuple(int(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    csv_path, nominal, out_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
    points = []
    with open(csv_path) as stream:
        reader = csv.DictReader(stream)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit("ir_map: FAIL: %s has no column '%s'" % (csv_path, field))
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit("ir_map: FAIL: %s:%d cannot be read" % (csv_path, line))
            points.append((x, y, abs(nominal - volts)))
    if not points:
        sys.exit("ir_map: FAIL: %s holds no pin" % csv_path)
    worst = max(drop for _, _, drop in points)
    width = int(max(x for x, _, _ in points) / scale) + 1
    height = int(max(y for _, y, _ in points) / scale) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, row = int(x / scale), height - 1 - int(y / scale)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    rows = []
    for row in grid:
        pixels = []
        for drop in row:
            pixels.extend((255, 255, 255) if drop is None else colour(drop / worst if worst else 0.0))
        rows.append(pixels)
    legend = []
    for column in range(width):
        legend.extend(colour(column / max(width - 1, 1)))
    rows.extend([[255] * (3 * width)] * 3 + [legend] * 8)
    write_png(out_path, width, len(rows), rows)
    print("ir_map: %d pins, worst drop %.2f mV, %s (%d x %d px)" % (len(points), worst * 1000, out_path, width, len(rows)))


if __name__ == "__main__":
    main()
