#!/usr/bin/env python3
"""Summarize the out-of-context memory port runs in one build folder."""
import os
import re
import sys

# a third above the full-size clocks
TARGETS = {"clk_mem": 178.0, "clk_core": 67.0}

build = sys.argv[1]
seeds = [int(seed) for seed in sys.argv[2:]]
if not seeds:
    print("FAIL: no seeds given")
    sys.exit(1)

utilization = os.path.join(build, "utilization.txt")
if not os.path.exists(utilization):
    print(f"FAIL: no synthesis statistics in {build}")
    sys.exit(1)
cells = {}
for line in open(utilization):
    match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)\s*$", line)
    if match:
        cells[match.group(2)] = int(match.group(1))
print("synthesis: " + ", ".join(f"{name} {count}" for name, count in sorted(cells.items())))

met = {}
for seed in seeds:
    log = os.path.join(build, f"seed{seed}.log")
    if not os.path.exists(log):
        print(f"seed {seed}: FAIL, no log {log}")
        met[seed] = False
        continue
    text = open(log, errors="replace").read()
    routed = "Routing complete" in text or "Router2 time" in text

    # the last estimate of each clock is the one after routing
    frequencies = {}
    for clock, fmax in re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", text):
        frequencies[clock] = float(fmax)
    missing = [clock for clock in TARGETS if clock not in frequencies]
    if not routed or missing:
        print(f"seed {seed}: FAIL, no routed timing for {', '.join(missing) or 'the design'} in {log}")
        met[seed] = False
        continue
    met[seed] = all(frequencies[clock] >= target for clock, target in TARGETS.items())
    figures = ", ".join(f"{clock} {frequencies[clock]:.2f} of {target:.0f} MHz"
                        for clock, target in TARGETS.items())
    print(f"seed {seed}: {'PASS' if met[seed] else 'FAIL'}, {figures}")

    # first and last steps of the memory clock's critical path
    report = text.split("Critical path report for clock 'clk_mem'")
    if len(report) > 1:
        body = report[-1].split("Info: Critical path report")[0]
        steps = re.findall(r"Info:\s+(clk-to-q|logic|routing|setup)\s+([\d.]+)\s+([\d.]+)\s+(?:Source|Net|Sink)?\s*(\S+)", body)
        for kind, delay, total, name in steps[:2] + steps[-3:]:
            print(f"    {kind:9s} {delay:>5s} {total:>6s}  {name[:80]}")
        print(f"    {len(steps)} steps, {sum(1 for step in steps if step[0] == 'logic')} in logic")

# the first seed and at least one other must meet every target
first = seeds[0]
others = [seed for seed in seeds[1:] if met.get(seed)]
if not met.get(first) or not others:
    print(f"FAIL: targets not met on seed {first} and one other")
    sys.exit(1)
print(f"PASS: {1 + len(others)} of {len(seeds)} seeds meet every target")
