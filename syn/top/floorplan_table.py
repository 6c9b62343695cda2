#!/usr/bin/env python3
# Floorplan region table for doc/floorplan.rst
import json
import sys

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCKS = ("DP16KD", "MULT18X18D")

if len(sys.argv) != 2:
    sys.exit("usage: floorplan_table.py <seed build folder>/floorplan.json")
with open(sys.argv[1]) as source:
    regions = json.load(source)["regions"]
if not regions:
    sys.exit("floorplan_table: no regions in " + sys.argv[1])

# merge units that share one box
rows = {}
for name in sorted(regions, key=lambda unit: (not regions[unit]["applied"], unit)):
    region = regions[name]
    box = tuple(region["box"])
    row = rows.setdefault(box, {"names": [], "applied": region["applied"],
                                "logic": 0, "blocks": 0, "sites": region["sites"]})
    row["names"].append(name)
    row["logic"] += region["demand"].get("TRELLIS_COMB", 0)
    row["blocks"] += sum(region["demand"].get(kind, 0) for kind in BLOCKS)

# print the table
print(".. list-table::")
print("   :header-rows: 1")
print()
for cells in (("Region", "Box", "Applied", "Logic cells used / sites", "Block sites used / sites"),):
    print("   * - " + cells[0])
    for cell in cells[1:]:
        print("     - " + cell)
for box, row in rows.items():
    names = ", ".join(f"``{name}``" for name in row["names"])
    block_sites = sum(row["sites"].get(kind, 0) for kind in BLOCKS)
    print(f"   * - {names}")
    print(f"     - X{box[0]} to X{box[2]}, Y{box[1]} to Y{box[3]}")
    print(f"     - {'yes' if row['applied'] else 'no'}")
    print(f"     - {row['logic']:,} / {row['sites']['TRELLIS_COMB']:,}")
    print(f"     - {row['blocks']} / {block_sites}")
