#!/usr/bin/env python3
"""Picture of a global-route usage map from congestion_regions.tcl."""
import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("csv", help="usage map, x0,y0,x1,y1,value (%) per gcell")
parser.add_argument("png")
parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
arguments = parser.parse_args()

cells = []
with open(arguments.csv) as handle:
    reader = csv.reader(handle)
    next(reader)
    for row in reader:
        cells.append([float(value) for value in row])
if not cells:
    raise SystemExit(f"no gcells in {arguments.csv}")
width = int(max(cell[2] for cell in cells) * arguments.scale) + 1
height = int(max(cell[3] for cell in cells) * arguments.scale) + 1


# Usage from 0 to 100%: dark blue, green, yellow, red
def colour(value):
    stops = [(0, (20, 30, 90)), (50, (40, 160, 80)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    value = min(max(value, 0.0), 100.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return bytes(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return bytes(stops[-1][1])


pixels = [bytearray(b"\x00\x00\x00" * width) for _ in range(height)]
for x0, y0, x1, y1, value in cells:
    fill = colour(value)
    for row in range(int(y0 * arguments.scale), min(height, int(y1 * arguments.scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(int(x0 * arguments.scale), min(width, int(x1 * arguments.scale) + 1)):
            line[3 * column:3 * column + 3] = fill

# PNG, 8-bit RGB
raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
