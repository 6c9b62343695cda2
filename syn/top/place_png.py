#!/usr/bin/env python3
"""Draw the placement in a routed nextpnr JSON as a PNG.

place_png.py ROUTED_JSON PNG [FLOORPLAN_JSON]
"""
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import COLOURS as UNIT_COLOURS, unit_of  # noqa: E402

SCALE = 4
OTHER = (120, 120, 120)

# logic is coloured by the unit that owns most cells of a tile
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
COLOURS = {
    "TRELLIS_COMB": (60, 110, 200),
    "TRELLIS_FF": (60, 110, 200),
    "TRELLIS_RAMW": (60, 110, 200),
    "DP16KD": (230, 140, 30),
    "MULT18X18D": (40, 160, 70),
    "ALU54B": (40, 160, 70),
    "TRELLIS_IO": (200, 40, 40),
    "IOLOGIC": (200, 40, 40),
    "SIOLOGIC": (200, 40, 40),
    "EHXPLLL": (180, 40, 180),
}


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]
    places = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            source = cell.get("attributes", {}).get("src", "")
            places.append((int(match.group(1)), int(match.group(2)), cell["type"], unit_of(name, source)))
    if not places:
        sys.exit("place_png: no placed cells in " + sys.argv[1])
    width = (max(p[0] for p in places) + 1) * SCALE
    height = (max(p[1] for p in places) + 1) * SCALE
    pixels = bytearray([245] * (width * height * 3))
    # count the owning unit of the logic cells in each tile
    votes = {}
    for x, y, kind, unit in places:
        if kind in LOGIC:
            tile = votes.setdefault((x, y), {})
            tile[unit] = tile.get(unit, 0) + 1
    for x, y, kind, unit in places:
        if kind in LOGIC:
            tile = votes[(x, y)]
            owner = max(tile, key=tile.get)
            colour = UNIT_COLOURS.get(owner, OTHER)
        else:
            colour = COLOURS.get(kind, OTHER)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    # outline the applied floorplan regions in their unit's colour
    if len(sys.argv) == 4 and os.path.exists(sys.argv[3]):
        regions = json.load(open(sys.argv[3]))["regions"]
        for unit, region in regions.items():
            if not region.get("applied", True):
                continue
            x0, y0, x1, y1 = region["box"]
            colour = bytes(UNIT_COLOURS.get(unit, OTHER))
            left, top = x0 * SCALE, y0 * SCALE
            right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
            for px in range(left, right + 1):
                for py in (top, bottom):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour
            for py in range(top, bottom + 1):
                for px in (left, right):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour
    write_png(sys.argv[2], width, height, pixels)
    print(f"place_png: {len(places)} cells drawn in {sys.argv[2]}")


if __name__ == "__main__":
    main()
