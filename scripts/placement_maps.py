#!/usr/bin/env python3
"""Congestion map (wire demand over track supply, by net boxes) and wires through the macro channels."""
import struct
import sys
import zlib
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
macros, bands, nets, pitch = [], [], [], {}
for line in source.read_text().split("\n"):
    words = line.split()
    if not words:
        continue
    if words[0] in ("die", "core", "block"):
        globals()[words[0]] = [float(value) for value in words[1:5]]
    elif words[0] == "band":
        bands.append([float(value) for value in words[1:5]])
    elif words[0] == "macro":
        macros.append([float(value) for value in words[2:6]])
    elif words[0] == "pitch":
        pitch[words[1]] = float(words[2])
    elif words[0] == "net":
        nets.append([int(words[2])] + [float(value) for value in words[3:8]])

# Demand: each net spreads its half-perimeter evenly over its box (RUDY).
tile = 20.0
columns, rows = int(die[2] // tile) + 1, int(die[3] // tile) + 1
demand = [[0.0] * columns for _ in range(rows)]
for pins, x1, y1, x2, y2, _ in nets:
    width, height = max(x2 - x1, tile / 4), max(y2 - y1, tile / 4)
    density = (width + height) / (width * height)
    for row in range(int(y1 // tile), int((y1 + height) // tile) + 1):
        for column in range(int(x1 // tile), int((x1 + width) // tile) + 1):
            overlap_x = min(x1 + width, (column + 1) * tile) - max(x1, column * tile)
            overlap_y = min(y1 + height, (row + 1) * tile) - max(y1, row * tile)
            if overlap_x > 0 and overlap_y > 0 and row < rows and column < columns:
                demand[row][column] += density * overlap_x * overlap_y

# Supply: wire length per tile on met1 to met4; met1 loses about a third to the rails, and macros close
# met1 to met3 and most of met4.
def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]

open_supply = tile * tile * (2.0 / 3 / pitch["met1"] + 1 / pitch["met2"] + 1 / pitch["met3"] + 1 / pitch["met4"])
ratio = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        x, y = (column + 0.5) * tile, (row + 0.5) * tile
        supply = open_supply * (0.1 if any(inside(x, y, box) for box in macros) else 1.0)
        ratio[row][column] = demand[row][column] / supply
values = sorted((value for line in ratio for value in line), reverse=True)
summary = [f"congestion by net boxes, {tile:.0f} um tiles, demand over met1-met4 supply",
           f"  worst tile {values[0]:.2f}, top 1% {values[len(values) // 100]:.2f}, top 5% {values[len(values) // 20]:.2f}",
           f"  tiles over 0.8: {sum(value > 0.8 for value in values)}, over 1.0: {sum(value > 1.0 for value in values)} of {len(values)}"]

def colour(value):
    value = min(value, 1.2) / 1.2
    return (int(255 * min(1, 2 * value)), int(255 * min(1, 2 * (1 - value))), 40)

scale = 5
pixels = []
for row in reversed(range(rows)):
    line = b""
    for column in range(columns):
        x, y = (column + 0.5) * tile, (row + 0.5) * tile
        red, green, blue = colour(ratio[row][column])
        if any(inside(x, y, box) for box in macros):
            red, green, blue = red // 2 + 60, green // 2 + 60, blue // 2 + 90
        line += bytes((red, green, blue)) * scale
    pixels += [b"\x00" + line] * scale

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)) + chunk(b"IEND", b"")
(out / "congestion.png").write_bytes(png)

# Channels: each net that crosses a macro column is routed through the horizontal channel nearest its pins.
columns_x = sorted({(box[0], box[2]) for box in macros})
rows_y = sorted({(box[1], box[3]) for box in macros})
gaps = [(block[1], rows_y[0][0])] + [(rows_y[i][1], rows_y[i + 1][0]) for i in range(len(rows_y) - 1)] + [(rows_y[-1][1], block[3])]
names = ["south outer"] + [f"between rows {len(rows_y) - i - 1} and {len(rows_y) - i}" for i in range(len(rows_y) - 1)] + ["north outer"]
lines = summary + ["", "horizontal channels, wires crossing each macro column against met1 and met3 tracks",
                   f"{'channel':28} {'height um':>9} {'met1':>6} {'met3':>6}  " + "  ".join(f"column {i}" for i in range(len(columns_x)))]
for (low, high), name in zip(gaps, names):
    counts = []
    for x1, x2 in columns_x:
        count = 0
        for pins, nx1, ny1, nx2, ny2, median in nets:
            if nx1 >= x1 or nx2 <= x2:
                continue
            nearest = min(gaps, key=lambda gap: 0 if gap[0] <= median <= gap[1] else min(abs(median - gap[0]), abs(median - gap[1])))
            count += nearest == (low, high)
        counts.append(count)
    height = high - low
    lines.append(f"{name:28} {height:9.1f} {int(height / pitch['met1']):6d} {int(height / pitch['met3']):6d}  " + "  ".join(f"{count:8d}" for count in counts))
(out / "channels.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
