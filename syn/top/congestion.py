#!/usr/bin/env python3
# Router2 congestion report and map
import csv
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_png import write_png  # noqa: E402

SCALE = 4

# The first iterations overuse wires everywhere. From the tenth on, the
# overuse left is where the design is crowded, so runs are compared there.
MAP_ITERATION = 10
ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")


def fail(text):
    print(f"congestion: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    sys.exit("usage: congestion.py NEXTPNR_LOG HEATMAP_PREFIX PNG")
log_path, prefix, png_path = sys.argv[1:]

# read the overuse of every router2 iteration
iterations = []
try:
    with open(log_path) as log:
        for line in log:
            match = ITERATION.search(line)
            if match:
                iterations.append(tuple(int(value) for value in match.groups()))
except OSError as error:
    fail(f"cannot read {log_path}: {error}")
if not iterations:
    fail(f"no router2 iteration in {log_path}")

peak = max(iterations, key=lambda row: row[2])
last = iterations[-1]
print(f"congestion: {len(iterations)} iterations, first {iterations[0][2]} overused wires, "
      f"peak {peak[2]} at iteration {peak[0]}, last {last[2]} at iteration {last[0]}")
at_map = {row[0]: row[2] for row in iterations}
print(f"congestion: overused wires at iterations 10, 20, 30: "
      + ", ".join(str(at_map.get(number, "none")) for number in (10, 20, 30)))
trend = ", ".join(f"{row[0]}:{row[2]}" for row in iterations[::max(1, len(iterations) // 12)])
print(f"congestion: overused wires by iteration {trend}")

# map the iteration with the most overuse among those written
maps = {}
for path in glob.glob(f"{prefix}_congestion_by_coordinate_*.csv"):
    maps[int(path.rsplit("_", 1)[1].split(".")[0])] = path
if not maps:
    fail(f"no congestion map {prefix}_congestion_by_coordinate_*.csv")
chosen = min(maps, key=lambda number: (abs(number - MAP_ITERATION), number))
# each line of the map is one column of tiles
with open(maps[chosen]) as source:
    columns = [[int(value) for value in line.rstrip().rstrip(",").split(",")] for line in source if line.strip()]
grid = [[column[y] if y < len(column) else 0 for column in columns] for y in range(max(map(len, columns)))]

# report the worst tiles and nets
tiles = sorted(((value, x, y) for y, row in enumerate(grid) for x, value in enumerate(row) if value), reverse=True)
print(f"congestion: map of iteration {chosen}, {len(tiles)} tiles with overuse, worst "
      + ", ".join(f"X{x}/Y{y} {value}" for value, x, y in tiles[:8]))
net_path = f"{prefix}_congestion_by_net_{chosen}.csv"
if os.path.exists(net_path):
    units = Counter()
    with open(net_path) as source:
        for row in csv.reader(source):
            if row and row[-1].isdigit():
                parts = row[0].split(".")
                units[".".join(parts[:2]) if parts[0] == "filter" else parts[0]] += int(row[-1])
    print("congestion: overuse by hierarchy " + ", ".join(f"{unit} {value}" for unit, value in units.most_common(8)))

# draw the map, white to red by overuse
height, width = len(grid), max(len(row) for row in grid)
top = max(1, tiles[0][0] if tiles else 1)
pixels = bytearray(width * SCALE * height * SCALE * 3)
for y, row in enumerate(grid):
    for x, value in enumerate(row):
        shade = 255 - int(255 * min(value, top) / top)
        colour = (255, shade, shade) if value else (235, 235, 235)
        for dy in range(SCALE):
            base = ((y * SCALE + dy) * width * SCALE + x * SCALE) * 3
            for dx in range(SCALE):
                pixels[base + dx * 3:base + dx * 3 + 3] = bytes(colour)
write_png(png_path, width * SCALE, height * SCALE, pixels)
print(f"congestion: map written to {png_path}")
