#!/usr/bin/env python3
"""Attribute the cells of the full-size netlist to the rows of the estimate table.

synth_ecp5 flattens the design, so the units are found again in three steps:
1. A cell whose source attribute names an RTL file that only one row uses
   (registers, carry chains, multipliers) belongs to that row.
2. Other registers, block RAMs and distributed RAMs belong to the instance
   path at the front of their name, which autoname takes from a net of the
   instance they came from.
3. LUTs belong to the row of most of the cells around them, drivers and
   loads, found in waves out from the anchors. Autoname often names a LUT
   after one of its input nets, which can come from another unit, so the
   name alone is not used for them.
Logic at a unit boundary can still land on either side (see the record).
"""
import json
import os
import re
import sys

# rows of the requirements' estimate table: name, count, LUTs, RAMs, multipliers,
# instance prefixes, RTL files
ROWS = [
    ("Sensor link receiver and bridge", 1, 1600, 4, 0,
     ["filter.u_link_receiver", "filter.u_link_monitor", "link_pads"],
     ["link_receiver.sv", "link_monitor.sv", "link_io.sv"]),
    ("Event segmenter", 1, 3800, 24, 6, ["filter.u_event_segmenter"], ["event_segmenter.sv"]),
    ("Event normalizer", 1, 1500, 6, 6, ["filter.u_event_normalizer", "filter.u_channel_settings"],
     ["event_normalizer.sv", "channel_settings.sv"]),
    ("Alignment lane, 70 cells (estimate at 64)", 2, 23000, 8, 0, ["filter.g_lane[0]", "filter.g_lane[1]"],
     ["align_lane.sv", "align_array.sv"]),
    ("Target window and threshold store", 1, 600, 18, 0, ["filter.u_target_store"], ["target_store.sv"]),
    ("Chunk scheduler and state swap", 1, 3500, 12, 0,
     ["filter.u_chunk_scheduler", "filter.u_read_table", "filter.u_event_queue"],
     ["chunk_scheduler.sv", "read_table.sv", "event_queue.sv"]),
    ("SDRAM controller and memory wrapper", 1, 2200, 8, 0,
     ["bridge", "sdram", "sdram_io", "filter.u_memory_port"],
     ["memory_bridge.sv", "sdram_controller.sv", "sdram_pads.sv", "memory_port.sv"]),
    ("Ethernet host port, register bus, clock wrappers", 1, 4800, 10, 0,
     ["host", "filter.u_register_block", "clock_gen", "resets"],
     ["eth/", "register_block.sv", "clocks.sv", "reset_control.sv"]),
    ("Trace capture", 1, 2500, 32, 0, ["filter.u_trace_capture"], ["trace_capture.sv"]),
    # units that the estimate table has no row for
    ("Eject transmitter (no estimate)", 1, None, None, None, ["filter.u_eject_transmitter"],
     ["eject_transmitter.sv"]),
    ("Top level and read_filter glue (no estimate)", 1, None, None, None, ["filter", ""],
     ["levanter_top.sv", "read_filter.sv"]),
]

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def lut_total(counts):
    # A CCU2C holds two LUT4s, and a 16 x 4 distributed RAM takes three slices.
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def instance_path(name):
    """Instance part of a flattened cell name, up to the last dot outside brackets."""
    depth = 0
    last = -1
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            last = index
    return name[:last] if last >= 0 else ""


def row_of(path):
    """Row index of the longest prefix that matches the instance path."""
    best, best_length = None, -1
    for index, row in enumerate(ROWS):
        for prefix in row[5]:
            if prefix == "":
                matched = path == ""
            else:
                matched = path == prefix or path.startswith(prefix + ".")
            if matched and len(prefix) > best_length:
                best, best_length = index, len(prefix)
    return best


def from_hierarchy(path):
    """Counts per row from `stat -json` of a synthesis that kept one module per instance."""
    try:
        statistics = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"utilization: FAIL, cannot read the statistics: {error}", file=sys.stderr)
        sys.exit(1)
    counts = [{kind: 0 for kind in KINDS} for _ in ROWS]
    for module, figures in statistics.get("modules", {}).items():
        name = module.lstrip("\\")
        instance = name.split("$", 1)[1] if "$" in name else ""
        if instance.startswith("levanter_top."):
            instance = instance[len("levanter_top."):]
        elif instance:
            print(f"utilization: FAIL, module {name} is not an instance of levanter_top", file=sys.stderr)
            sys.exit(1)
        index = row_of(instance)
        if index is None:
            print(f"utilization: FAIL, module {name} matches no row", file=sys.stderr)
            sys.exit(1)
        for kind in KINDS:
            counts[index][kind] += figures.get("num_cells_by_type", {}).get(kind, 0)

    # the modules must add up to the design, so no module stands for two instances
    design = statistics.get("design", {}).get("num_cells_by_type", {})
    for kind in KINDS:
        if sum(row[kind] for row in counts) != design.get(kind, 0):
            print(f"utilization: FAIL, modules hold {sum(row[kind] for row in counts)} {kind}, "
                  f"the design {design.get(kind, 0)}", file=sys.stderr)
            sys.exit(1)
    print(f"utilization: {len(statistics['modules'])} modules from {path}", file=sys.stderr)
    return counts


def row_of_file(source):
    """Row of the RTL file in a source attribute, if only one row uses that file."""
    first = source.split("|")[0].split(":")[0]
    if "/rtl/" not in first:
        return None
    path = first.split("/rtl/", 1)[1]
    for index, row in enumerate(ROWS):
        for name in row[6]:
            if (name.endswith("/") and ("/" + name) in ("/" + path)) or os.path.basename(path) == name:
                return index
    return None


def from_netlist(path):
    """Counts per row from the flattened netlist, and the row of every cell."""
    global cells, owner, drivers, sinks
    print(f"utilization: reading {path}", file=sys.stderr)
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"utilization: FAIL, cannot read the netlist: {error}", file=sys.stderr)
        sys.exit(1)
    top = netlist.get("modules", {}).get("levanter_top")
    if top is None:
        print("utilization: FAIL, no levanter_top module in the netlist", file=sys.stderr)
        sys.exit(1)

    cells = top["cells"]
    totals = {kind: 0 for kind in KINDS}
    owner = {}
    drivers = {}
    sinks = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    sinks.setdefault(bit, []).append(name)

    # anchors: source file, then instance path for storage cells
    from_file = from_name = 0
    for name, cell in cells.items():
        index = row_of_file(cell.get("attributes", {}).get("src", ""))
        if index is not None:
            owner[name] = index
            from_file += 1
        elif cell["type"] in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "CCU2C",
                              "IDDRX1F", "DELAYG", "ODDRX1F", "EHXPLLL", "TRELLIS_IO"):
            index = row_of(instance_path(name))
            if index is not None:
                owner[name] = index
                from_name += 1

    # Logic takes the row of most cells around it, drivers and loads alike, in
    # waves out from the anchors.
    def neighbours(cell):
        found = []
        for port, bits in cell["connections"].items():
            is_output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if is_output:
                    found.extend(sinks.get(bit, []))
                elif bit in drivers:
                    found.append(drivers[bit])
        return found

    from_load = 0
    pending = [name for name in cells if name not in owner]
    while pending:
        decided = {}
        for name in pending:
            votes = {}
            for other in neighbours(cells[name]):
                if other in owner:
                    votes[owner[other]] = votes.get(owner[other], 0) + 1
            if votes:
                decided[name] = max(sorted(votes), key=lambda index: votes[index])
        if not decided:
            break
        owner.update(decided)
        from_load += len(decided)
        pending = [name for name in pending if name not in owner]

    # what drives nothing attributed falls back to its name
    from_fallback = 0
    unplaced = {}
    for name in cells:
        if name not in owner:
            instance = instance_path(name)
            index = row_of(instance)
            if index is None:
                unplaced[instance] = unplaced.get(instance, 0) + 1
                continue
            owner[name] = index
            from_fallback += 1

    counts = [{kind: 0 for kind in KINDS} for _ in ROWS]
    for name, cell in cells.items():
        if cell["type"] in totals:
            totals[cell["type"]] += 1
            if name in owner:
                counts[owner[name]][cell["type"]] += 1
    print(f"utilization: {len(cells)} cells, {from_file} by source file, {from_name} by instance name, "
          f"{from_load} by the cells around them, {from_fallback} by their own name", file=sys.stderr)

    # every cell must land in one row
    if unplaced:
        for instance, number in sorted(unplaced.items()):
            print(f"utilization: FAIL, {number} cells under {instance!r} match no row", file=sys.stderr)
        sys.exit(1)
    for kind in KINDS:
        assigned = sum(row[kind] for row in counts)
        if assigned != totals[kind]:
            print(f"utilization: FAIL, {assigned} of {totals[kind]} {kind} assigned", file=sys.stderr)
            sys.exit(1)
    return counts


if len(sys.argv) == 3 and sys.argv[1] == "--hierarchy":
    counts = from_hierarchy(sys.argv[2])
    cells = None
elif len(sys.argv) == 2:
    counts = from_netlist(sys.argv[1])
else:
    sys.exit("usage: utilization.py levanter_top.json | --hierarchy stat.json")

def ratio(actual, estimate):
    if estimate is None:
        return ""
    if estimate == 0:
        return "" if actual == 0 else "over"
    return f"{actual / estimate:.2f}"


header = ["Unit", "Count", "LUT4", "CCU2C", "DPR16X4", "LUT total", "Estimate", "Ratio",
          "FF", "EBR", "Estimate", "MULT", "Estimate", "Over by a quarter"]
print("| " + " | ".join(header) + " |")
print("|" + "|".join("---" for _ in header) + "|")
sums = {kind: 0 for kind in KINDS}
for (label, number, luts, rams, multipliers, _, _), row in zip(ROWS, counts):
    for kind in KINDS:
        sums[kind] += row[kind]
    luts_used = lut_total(row)
    over = []
    if luts is not None and luts_used > 1.25 * luts:
        over.append("LUTs")
    if rams is not None and row["DP16KD"] > 1.25 * rams:
        over.append("EBR")
    if multipliers is not None and row["MULT18X18D"] > 1.25 * multipliers:
        over.append("MULT")
    print("| " + " | ".join([
        label, str(number), f"{row['LUT4']:,}", f"{row['CCU2C']:,}", str(row["TRELLIS_DPR16X4"]),
        f"{luts_used:,}", "" if luts is None else f"{luts:,}", ratio(luts_used, luts),
        f"{row['TRELLIS_FF']:,}", str(row["DP16KD"]), "" if rams is None else str(rams),
        str(row["MULT18X18D"]), "" if multipliers is None else str(multipliers),
        ", ".join(over) or "no"]) + " |")
print("| " + " | ".join([
    "Total", "", f"{sums['LUT4']:,}", f"{sums['CCU2C']:,}", str(sums["TRELLIS_DPR16X4"]),
    f"{lut_total(sums):,}", "43,500", ratio(lut_total(sums), 43500), f"{sums['TRELLIS_FF']:,}",
    str(sums["DP16KD"]), "122", str(sums["MULT18X18D"]), "12", ""]) + " |")

# Split each row into the instances whose names its cells carry. A cell whose
# name points to an instance of another row is listed as moved.
if cells is not None:
    print()
    print("| Instance | Row | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT |")
    print("|---|---|---|---|---|---|---|---|")
    detail = {}
    for name, cell in cells.items():
        if cell["type"] not in KINDS:
            continue
        path = instance_path(name)
        parts = path.split(".")
        key = ".".join(parts[:2]) if parts[0] == "filter" and len(parts) > 1 else parts[0] or "(top level)"
        moved = "" if row_of(path) == owner[name] else " (moved)"
        entry = detail.setdefault((key, ROWS[owner[name]][0] + moved), {kind: 0 for kind in KINDS})
        entry[cell["type"]] += 1
    for (key, row_name), row in sorted(detail.items()):
        print(f"| {key} | {row_name} | {row['LUT4']:,} | {row['CCU2C']:,} | {row['TRELLIS_DPR16X4']} | "
              f"{row['TRELLIS_FF']:,} | {row['DP16KD']} | {row['MULT18X18D']} |")

print()
print("utilization: 1 passed, 0 failed")
