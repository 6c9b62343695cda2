#!/usr/bin/env python3
"""Area of the lane netlist by block."""
import json
import re
import sys
from collections import defaultdict

# Each flip-flop is named after its register, and a block is a set of
# registers. Output ports count as the block that drives them.
BLOCKS = [
    ("array control", r"array\.(move_group|enable_group|load_group|window_load|move_end|move_control|enable_control|load_control|last_control|run_q|gate_enable)"),
    ("array positions", r"(array\.cells_q|array\.band|band)"),
    ("array diagonals", r"array\.(diagonal|previous_q|last_group)"),
    ("edge-cost units", r"array\.costs"),
    ("event window", r"array\.events"),
    ("reference window", r"array\.levels"),
    ("load chain", r"(load_chain|shadow_(first_cell|last_cell|last_low|horizon_reached|band_end|ends_ordered|move|pause)|last_cell_split\.high|(array\.)?load_(band|previous))"),
    ("shadow windows", r"(shadow_events|shadow_levels|load_events|load_references)"),
    ("rings", r"(shadow_event_ring|shadow_level_ring|event_ring|level_ring|event_column|level_column|ring_half|ring_columns\[\d+\]\.(event|level)_entries[.\d]*)"),
    ("store chain", r"(store_chain|store_beats\[\d+\]\.shifted|store_header|store_image|state_store_data)"),
    ("band minimum", r"(quad_minimum|part_minimum|stage\d_(minimum|pass|stop))"),
    ("contexts and outcome", r"(contexts|outcome_\w+|trace_\w+)"),
]
OTHER = "control and fetch"
COMB = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
COUNTED = ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]


def block_of(name):
    for block, pattern in BLOCKS:
        if re.fullmatch(pattern + r"(\[\d+\])?", name):
            return block
    return OTHER


def main():
    if len(sys.argv) != 2:
        print("usage: area.py NETLIST.json")
        return 1
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read the netlist: {error}")
        return 1
    modules = design.get("modules", {})
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"FAIL: expected one top module, found {len(tops)}")
        return 1
    module = modules[tops[0]]

    # A net bit can carry several names (a port of the array and the
    # register behind it), so take the first that names a block.
    bit_names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or re.search(r"_(LUT4|CCU2C|TRELLIS_FF|PFUMX|L6MUX21)_", name):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names[bit].append(name)

    def bit_block(bit):
        blocks = [block_of(name) for name in bit_names.get(bit, [])]
        named = [block for block in blocks if block != OTHER]
        return named[0] if named else (OTHER if blocks else None)

    # link each net bit to the cells that read it
    readers = defaultdict(list)
    cells = module["cells"]
    for cell_name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        readers[bit].append(cell_name)
    port_block = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    port_block[bit] = block_of(name)

    unknown = sorted({cell["type"] for cell in cells.values()} - set(COUNTED))
    if unknown:
        print(f"note: cell types not counted: {', '.join(unknown)}")

    # blocks of the registers each flip-flop loads
    def outputs(cell):
        return [bit for port, direction in cell["port_directions"].items()
                if direction == "output" for bit in cell["connections"][port]
                if isinstance(bit, int)]

    unnamed = 0
    own_block = {}
    for cell_name, cell in cells.items():
        if cell["type"] in COMB:
            continue
        blocks = [bit_block(bit) for bit in outputs(cell)] + [block_of(cell_name)]
        blocks = [block for block in blocks if block and block != OTHER] or \
                 [block for block in blocks if block]
        if not blocks:
            unnamed += 1
            own_block[cell_name] = OTHER
        else:
            own_block[cell_name] = blocks[0]

    # share each comb cell among the blocks whose registers it feeds
    sys.setrecursionlimit(100000)
    cone = {}

    def sinks(cell_name):
        if cell_name in cone:
            return cone[cell_name]
        cone[cell_name] = frozenset()
        found = set()
        for bit in outputs(cells[cell_name]):
            if bit in port_block:
                found.add(port_block[bit])
            # a named net of a block ends the cone, as a register would
            named = bit_block(bit)
            if named and named != OTHER:
                found.add(named)
                continue
            for reader in readers[bit]:
                if cells[reader]["type"] in COMB:
                    found |= sinks(reader)
                else:
                    found.add(own_block[reader])
        cone[cell_name] = frozenset(found)
        return cone[cell_name]

    area = defaultdict(lambda: defaultdict(float))
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind in COMB:
            blocks = sinks(cell_name) or {"unloaded"}
            for block in blocks:
                area[block][kind] += 1.0 / len(blocks)
        else:
            area[own_block[cell_name]][kind] += 1

    # Count a CCU2C as two logic cells. The carry chain ends and the RAM
    # write ports that nextpnr adds when it packs are not included.
    order = [block for block, _ in BLOCKS] + [OTHER, "unloaded"]
    total = defaultdict(float)
    print(f"{'block':24s} {'LUT4':>7s} {'CCU2C':>6s} {'DPR16X4':>8s} {'FF':>6s} {'cells':>7s}")
    for block in order:
        counts = area.get(block)
        if not counts:
            continue
        logic = counts["LUT4"] + 2 * counts["CCU2C"]
        for kind in COUNTED:
            total[kind] += counts[kind]
        print(f"{block:24s} {counts['LUT4']:7.0f} {counts['CCU2C']:6.0f} {counts['TRELLIS_DPR16X4']:8.0f} "
              f"{counts['TRELLIS_FF']:6.0f} {logic:7.0f}")
    logic = total["LUT4"] + 2 * total["CCU2C"]
    print(f"{'total':24s} {total['LUT4']:7.0f} {total['CCU2C']:6.0f} {total['TRELLIS_DPR16X4']:8.0f} "
          f"{total['TRELLIS_FF']:6.0f} {logic:7.0f}")
    if total["PFUMX"] or total["L6MUX21"]:
        print(f"note: {total['PFUMX']:.0f} PFUMX and {total['L6MUX21']:.0f} L6MUX21 not in the logic cells")
    if unnamed:
        print(f"note: {unnamed} registers without a visible name, counted as {OTHER}")
    if total["LUT4"] == 0 or total["TRELLIS_FF"] == 0:
        print("FAIL: no logic found in the netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
