#!/usr/bin/env python3
"""Table of the out-of-context unit runs: cells, routed Fmax per seed, verdict."""
import argparse
import os
import re
import sys

# every clock is 67 MHz except those named here, as in clocks.py
CORE_MHZ = 67.0
CLOCK_MHZ = {"clk_link": 133.0}
# units whose routed report must name each of these clocks
EXPECTED_CLOCKS = {"link_receiver": ["clk_link", "clk_core"]}

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
FREQUENCY = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                       r"\((PASS|FAIL) at ([\d.]+) MHz\)", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("build")
parser.add_argument("--seeds", required=True)
parser.add_argument("units", nargs="+")
args = parser.parse_args()
seeds = args.seeds.split()


def synthesis_cells(unit):
    path = os.path.join(args.build, unit, "utilization.txt")
    if not os.path.exists(path):
        return None
    cells = {name: 0 for name in CELLS}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
        if match and match.group(2) in cells:
            cells[match.group(2)] = int(match.group(1))
    return cells


def routed_timing(unit, seed):
    """Return ({clock: (fmax, target)}, problem) from the part of the log after routing."""
    path = os.path.join(args.build, unit, f"seed{seed}.log")
    if not os.path.exists(path):
        return None, "no log"
    text = open(path, errors="replace").read()
    if "Routing complete" not in text:
        return None, "not routed"
    routed = text.split("Routing complete")[-1]
    clocks = {}
    for clock, fmax, _, target in FREQUENCY.findall(routed):
        clocks[clock] = (float(fmax), float(target))
    if not clocks:
        return None, "no routed timing section"
    for clock in EXPECTED_CLOCKS.get(unit, []):
        if clock not in clocks:
            return None, f"{clock} not reported"
    for clock, (_, target) in clocks.items():
        wanted = CLOCK_MHZ.get(clock, CORE_MHZ)
        if abs(target - wanted) > 0.05:
            return None, f"{clock} constrained to {target:.2f} MHz, not {wanted:.0f}"
    return clocks, None


rows = []
failed = []
print(f"units: {len(args.units)} units, seeds {' '.join(seeds)}", file=sys.stderr)
header = ["Unit", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT"] + [f"Fmax seed {seed} (MHz)" for seed in seeds] + ["Result"]
for unit in args.units:
    cells = synthesis_cells(unit)
    problems = []
    if cells is None:
        problems.append("no synthesis statistics")
        cells = {name: "?" for name in CELLS}
    fmax_cells = []
    for seed in seeds:
        clocks, problem = routed_timing(unit, seed)
        if problem:
            problems.append(f"seed {seed}: {problem}")
            fmax_cells.append("FAIL")
            continue
        parts = []
        for clock, (fmax, target) in sorted(clocks.items()):
            mark = "" if fmax >= target else " (below)"
            parts.append(f"{clock} {fmax:.1f}{mark}" if len(clocks) > 1 else f"{fmax:.1f}{mark}")
            if fmax < target:
                problems.append(f"seed {seed}: {clock} {fmax:.1f} of {target:.0f} MHz")
        fmax_cells.append(", ".join(parts))
    verdict = "pass" if not problems else "FAIL"
    if problems:
        failed.append(unit)
    print(f"units: {unit} {verdict}" + (f" ({'; '.join(problems)})" if problems else ""), file=sys.stderr)
    rows.append([unit] + [str(cells[name]) for name in CELLS] + fmax_cells + [verdict])

print("| " + " | ".join(header) + " |")
print("|" + "|".join("---" for _ in header) + "|")
for row in rows:
    print("| " + " | ".join(row) + " |")
print()
print(f"units: {len(rows) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
