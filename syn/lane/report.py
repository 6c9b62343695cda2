#!/usr/bin/env python3
"""Summarize the out-of-context lane runs in one build folder."""
import glob
import os
import re
import sys

TARGET_MHZ = 67.0

build = sys.argv[1] if len(sys.argv) > 1 else "."
logs = sorted(glob.glob(os.path.join(build, "seed*.log")),
              key=lambda path: int(re.findall(r"seed(\d+)", path)[-1]))
if not logs:
    print(f"FAIL: no place-and-route log in {build}")
    sys.exit(1)

# synthesis figures
utilization = os.path.join(build, "utilization.txt")
if not os.path.exists(utilization):
    print(f"FAIL: no synthesis statistics in {build}")
    sys.exit(1)
cells = {}
for line in open(utilization):
    match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4)\s*$", line)
    if match:
        cells[match.group(2)] = int(match.group(1))
print("synthesis: " + ", ".join(f"{name} {count}" for name, count in sorted(cells.items())))

failed = []
met = {}
for log in logs:
    seed = int(re.findall(r"seed(\d+)", log)[-1])
    text = open(log, errors="replace").read()

    # take the last estimate, which is the one after routing
    frequencies = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", text)
    usage = dict(re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):\s+(\d+)/", text))
    routed = "Routing complete" in text or "Router2 time" in text
    if not frequencies or not routed:
        print(f"seed {seed}: FAIL, no routed timing in {log}")
        failed.append(seed)
        continue
    clock, fmax = frequencies[-1][0], float(frequencies[-1][1])
    met[seed] = fmax >= TARGET_MHZ
    verdict = "PASS" if met[seed] else "FAIL"
    print(f"seed {seed}: {verdict}, {clock} {fmax:.2f} MHz against {TARGET_MHZ:.0f} MHz, "
          f"comb {usage.get('TRELLIS_COMB', '?')}, ff {usage.get('TRELLIS_FF', '?')}, "
          f"ebr {usage.get('DP16KD', '?')}")

    # print the last critical path, one line per step above 0.1 ns
    reports = text.split("Critical path report for clock")
    if len(reports) > 1:
        steps = re.findall(r"Info:\s+(clk-to-q|logic|routing|setup)\s+([\d.]+)\s+([\d.]+)\s+(?:Source|Net|Sink)?\s*(\S+)",
                           reports[-1].split("Total path delay")[0])
        shown = [step for step in steps if float(step[1]) >= 0.1]
        for kind, delay, total, name in shown[:3] + shown[-3:]:
            print(f"    {kind:9s} {delay:>5s} {total:>6s}  {name[:70]}")
        print(f"    {len(steps)} steps, {sum(1 for step in steps if step[0] == 'logic')} in logic")
    if not met[seed]:
        failed.append(seed)

# the first seed and at least one other must meet the target
first = min(met) if met else None
others = [seed for seed in met if seed != first and met[seed]]
if first is None or not met[first] or not others:
    print(f"FAIL: target {TARGET_MHZ:.0f} MHz not met on seed {first} and one other")
    sys.exit(1)
print(f"PASS: {len(others) + 1} of {len(logs)} seeds meet {TARGET_MHZ:.0f} MHz")
