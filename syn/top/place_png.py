#!/usr/bin/env python3
"""Draw the placement in a routed nextpnr JSON as a PNG.

place_png.py ROUTED_JSON PNG
"""
import json
import re
import struct
import sys
import zlib

SCALE = 4

# logic is coloured by the unit that owns most cells of a tile
UNITS = [
    (r"filter\.g_lane\[0\]", (40, 90, 200)),
    (r"filter\.g_lane\[1\]", (110, 170, 240)),
    (r"filter\.u_(read_table|chunk_scheduler|event_queue|memory_port)", (40, 160, 70)),
    (r"filter\.u_(target_store|trace_capture)", (150, 210, 110)),
    (r"filter\.", (230, 200, 40)),
    (r"host\.", (200, 90, 160)),
    (r"(sdram|bridge)\.", (120, 70, 40)),
]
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
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]
    places = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places.append((int(match.group(1)), int(match.group(2)), cell["type"], name))
    if not places:
        sys.exit("place_png: no placed cells in " + sys.argv[1])
    width = (max(p[0] for p in places) + 1) * SCALE
    height = (max(p[1] for p in places) + 1) * SCALE
    pixels = bytearray([245] * (width * height * 3))
    # count the owning unit of the logic cells in each tile
    votes = {}
    for x, y, kind, name in places:
        if kind in LOGIC:
            unit = next((index for index, (pattern, _) in enumerate(UNITS) if re.match(pattern, name)), len(UNITS))
            tile = votes.setdefault((x, y), {})
            tile[unit] = tile.get(unit, 0) + 1
    for x, y, kind, name in places:
        if kind in LOGIC:
            tile = votes[(x, y)]
            unit = max(tile, key=tile.get)
            colour = UNITS[unit][1] if unit < len(UNITS) else (120, 120, 120)
        else:
            colour = COLOURS.get(kind, (120, 120, 120))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    print(f"place_png: {len(places)} cells drawn in {sys.argv[2]}")


if __name__ == "__main__":
    main()
