#!/usr/bin/env python3
"""Picture of a static IR drop map from sign-off's NET.voltage.csv."""
import argparse
import csv
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("net", choices=["VDD", "VSS"])
parser.add_argument("picture")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--pitch", type=float, default=2.0, help="um a pixel")
parser.add_argument("--scale-mv", type=float, default=0.0, help="full scale; default the worst drop")
parser.add_argument("--spots", type=int, default=5)
args = parser.parse_args()

# DROPS
points = []
with open(args.voltages) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"ir_map: {args.voltages} has no voltage header")
    for row in reader:
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            sys.exit(f"ir_map: unreadable line {row}")
        drop = args.supply - volts if args.net == "VDD" else volts
        points.append((x, y, drop * 1000.0, row[0]))
if not points:
    sys.exit(f"ir_map: {args.voltages} holds no voltages")

# GRID
xs = numpy.array([p[0] for p in points])
ys = numpy.array([p[1] for p in points])
drops = numpy.array([p[2] for p in points])
columns = int(xs.max() / args.pitch) + 1
rows = int(ys.max() / args.pitch) + 1
grid = numpy.full((rows, columns), numpy.nan)
for x, y, drop in zip(xs, ys, drops):
    column, row = int(x / args.pitch), int(y / args.pitch)
    if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
        grid[row, column] = drop
scale = args.scale_mv or float(numpy.nanmax(grid))

# COLOURS
# Blue at no drop through green and yellow to red at full scale; empty places are grey.
def colour(value):
    if numpy.isnan(value):
        return (200, 200, 200)
    level = max(0.0, min(1.0, value / scale)) * 4.0
    stops = [(0, 0, 160), (0, 160, 255), (0, 200, 0), (255, 220, 0), (220, 0, 0)]
    low = int(min(level, 3.999))
    part = level - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))

lines = []
for row in range(rows - 1, -1, -1):
    pixels = bytearray([0])
    for column in range(columns):
        pixels.extend(colour(grid[row, column]))
    lines.append(bytes(pixels))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

with open(args.picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    handle.write(chunk(b"IEND", b""))

# HOT SPOTS
worst = sorted(points, key=lambda p: -p[2])
print(f"{args.net}: worst drop {worst[0][2]:.2f} mV ({100 * worst[0][2] / 1000 / args.supply:.2f}%), "
      f"full scale {scale:.2f} mV, {len(points)} points")
seen = []
for x, y, drop, name in worst:
    if any(abs(x - a) < 20 and abs(y - b) < 20 for a, b in seen):
        continue
    seen.append((x, y))
    print(f"{args.net}: {drop:.2f} mV at ({x:.1f}, {y:.1f}) {name}")
    if len(seen) >= args.spots:
        break
