#!/usr/bin/env python3
"""Draws doc/images/placed.png from the text that scripts/layout_dump.tcl writes."""
import struct
import sys
import zlib

import numpy as np

dump, picture = sys.argv[1], sys.argv[2]
width = 900
lines = [line.split() for line in open(dump)]
die = next([float(v) for v in line[1:5]] for line in lines if line[0] == "die")
scale = (width - 20) / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 20
image = np.full((height, width, 3), 255, dtype=np.uint8)


def box(values):
    x0, y0, x1, y1 = (float(v) for v in values[:4])
    return (int(10 + (x0 - die[0]) * scale), int(height - 10 - (y1 - die[1]) * scale),
            int(10 + (x1 - die[0]) * scale) + 1, int(height - 10 - (y0 - die[1]) * scale) + 1)


# CELL DENSITY
density = np.zeros((height, width))
for line in lines:
    if line[0] == "cell":
        left, top, right, bottom = box(line[1:])
        density[top:bottom, left:right] += 1
level = np.clip(density / max(np.percentile(density[density > 0], 95), 1), 0, 1) if density.any() else density
shade = (235 - 170 * level).astype(np.uint8)
cells = density > 0
image[cells] = np.stack([shade[cells], shade[cells], 255 - (255 - shade[cells]) // 3], axis=1)

# NOTCH, MACROS, PINS AND OUTLINE
for line in lines:
    left, top, right, bottom = box(line[1:]) if line[0] != "die" else box(line[1:])
    if line[0] == "blockage":
        image[top:bottom, left:right] = (200, 200, 200)
    elif line[0] == "macro":
        image[top:bottom, left:right] = (120, 170, 90)
        image[top:bottom, [left, right - 1]] = (40, 80, 30)
        image[[top, bottom - 1], left:right] = (40, 80, 30)
for line in lines:
    if line[0] == "pin":
        left, top, right, bottom = box(line[1:])
        image[max(top - 2, 0):bottom + 2, max(left - 2, 0):right + 2] = (200, 40, 40)
left, top, right, bottom = box(die)
image[top:bottom, [left, right - 1]] = 0
image[[top, bottom - 1], left:right] = 0

# PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
