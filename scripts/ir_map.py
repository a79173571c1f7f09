#!/usr/bin/env python3
"""Draw the static drop of one supply from sign-off's voltage table as a PNG heat map.

python3 scripts/ir_map.py build/signoff-base/ir/VSS.voltage.csv VSS doc/images/ir_vss.png
"""
import csv
import struct
import sys
import zlib

SCALE = 3  # pixels per um


def colour(fraction):
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    table, net, picture = sys.argv[1:4]
    supply = 0.7
    points = []
    with open(table) as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop = volts if net == "VSS" else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{table}: no voltages")

    width = int(max(x for x, _, _ in points) * SCALE) + 2
    height = int(max(y for _, y, _ in points) * SCALE) + 2
    worst = max(drop for _, _, drop in points)
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, line = int(x * SCALE), height - 1 - int(y * SCALE)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    # Pixels without a terminal take the worst neighbour within two pixels, so that rows read as areas.
    rows = []
    for line in range(height):
        row = []
        for column in range(width):
            found = None
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    y, x = line + dy, column + dx
                    if 0 <= y < height and 0 <= x < width and grid[y][x] is not None:
                        found = grid[y][x] if found is None else max(found, grid[y][x])
            row.extend((0, 0, 0) if found is None else colour(found / worst))
        rows.append(row)
    write_png(picture, width, height, rows)
    print(f"{net}: worst drop {worst * 1000:.1f} mV ({100 * worst / supply:.2f}%), {len(points)} terminals, "
          f"{width} x {height} pixels, colour scale 0 to {worst * 1000:.1f} mV")


if __name__ == "__main__":
    main()
