#!/usr/bin/env python3
"""Summarize the out-of-context lane runs in one build folder."""
import os
import re
import sys

TARGET_MHZ = 67.0
HERE = os.path.dirname(os.path.abspath(__file__))

# lines of a critical path report
STEP = re.compile(r"Info:\s+(clk-to-q|logic|routing|setup)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(Source|Net)\s+(\S+)")
KNOWN = [
    re.compile(r"Info:\s+type\s+curr\s+total\s+name\s*$"),
    re.compile(r"Info:\s+Sink\s+\S+"),
    re.compile(r"Info:\s+Defined in:\s*$"),
    re.compile(r"Info:\s+\S+:\d+\.\d+-\d+\.\d+\s*$"),
]
SUMMARY = re.compile(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def full_build_options():
    text = open(os.path.join(HERE, "..", "top", "Makefile")).read()
    match = re.search(r"^SYNTH_OPTIONS\s*\?=\s*(.+?)\s*$", text, re.M)
    if not match:
        fail("no SYNTH_OPTIONS line in syn/top/Makefile")
    return match.group(1).split()


def synthesis(build):
    options = os.path.join(build, "synth_options.txt")
    if not os.path.exists(options):
        fail(f"no synthesis options in {build}")
    used = open(options).read().split()
    wanted = full_build_options()
    if used != wanted:
        fail(f"lane synthesized with '{' '.join(used)}', the full build uses '{' '.join(wanted)}'")

    utilization = os.path.join(build, "utilization.txt")
    if not os.path.exists(utilization):
        fail(f"no synthesis statistics in {build}")
    cells = {}
    for line in open(utilization):
        match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4)\s*$", line)
        if match:
            cells[match.group(2)] = int(match.group(1))
    for name in ("LUT4", "CCU2C", "TRELLIS_FF"):
        if name not in cells:
            fail(f"no {name} count in {utilization}")
    logic = cells["LUT4"] + 2 * cells["CCU2C"]
    print(f"synthesis ({' '.join(used)}): " + ", ".join(f"{name} {count}" for name, count in sorted(cells.items()))
          + f", logic cells {logic}")


def critical_path(text, log):
    """Return the steps of the last critical path report, failing on any
    line that is not understood."""
    reports = text.split("Critical path report for clock")
    if len(reports) < 2:
        fail(f"no critical path report in {log}")
    lines = reports[-1].splitlines()[1:]
    steps = []
    for line in lines:
        if SUMMARY.match(line):
            return steps
        match = STEP.match(line)
        if match:
            steps.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(5)))
        elif not any(pattern.match(line) for pattern in KNOWN):
            fail(f"unparsed line in the critical path of {log}: {line.strip()[:100]}")
    fail(f"critical path report in {log} has no closing summary")


def seed_result(build, seed):
    log = os.path.join(build, f"seed{seed}.log")
    if not os.path.exists(log):
        fail(f"seed {seed}: no log {log}")
    text = open(log, errors="replace").read()

    # utilisation after packing
    usage = dict(re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):\s+(\d+)/", text))
    for name in ("TRELLIS_COMB", "TRELLIS_FF"):
        if name not in usage:
            fail(f"seed {seed}: no {name} line in the device utilisation of {log}")

    # the estimate after routing is the last one
    routed = max(text.rfind("Routing complete"), text.rfind("Router2 time"))
    if routed < 0:
        fail(f"seed {seed}: routing did not complete in {log}")
    frequencies = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", text[routed:])
    if not frequencies:
        fail(f"seed {seed}: no routed timing in {log}")
    clock, fmax = frequencies[-1][0], float(frequencies[-1][1])

    # the path must agree with the frequency
    steps = critical_path(text[routed:], log)
    if not steps:
        fail(f"seed {seed}: empty critical path in {log}")
    total = steps[-1][2]
    if abs(1000.0 / total - fmax) > 0.02 * fmax:
        fail(f"seed {seed}: path of {total:.2f} ns does not match {fmax:.2f} MHz in {log}")

    met = fmax >= TARGET_MHZ
    print(f"seed {seed}: {'PASS' if met else 'FAIL'}, {clock} {fmax:.2f} MHz against {TARGET_MHZ:.0f} MHz, "
          f"comb {usage['TRELLIS_COMB']}, ff {usage['TRELLIS_FF']}, ramw {usage.get('TRELLIS_RAMW', '?')}, "
          f"ebr {usage.get('DP16KD', '?')}")

    # first and last three steps above 0.1 ns
    shown = [step for step in steps if step[1] >= 0.1]
    for kind, delay, running, name in shown[:3] + shown[-3:]:
        print(f"    {kind:9s} {delay:5.2f} {running:6.2f}  {name[:70]}")
    print(f"    {len(steps)} steps, {sum(1 for step in steps if step[0] == 'logic')} in logic")
    return met


def main():
    if len(sys.argv) < 3:
        print("usage: report.py BUILD SEED...")
        return 1
    build = sys.argv[1]
    seeds = [int(seed) for seed in sys.argv[2:]]
    print(f"report: {build}, seeds {' '.join(map(str, seeds))}")
    synthesis(build)
    met = {seed: seed_result(build, seed) for seed in seeds}

    # the first seed and at least one other must meet the target
    first = seeds[0]
    others = [seed for seed in seeds[1:] if met[seed]]
    if not met[first] or not others:
        fail(f"target {TARGET_MHZ:.0f} MHz not met on seed {first} and one other")
    print(f"PASS: {sum(met.values())} of {len(seeds)} seeds meet {TARGET_MHZ:.0f} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
