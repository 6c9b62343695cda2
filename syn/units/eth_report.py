#!/usr/bin/env python3
"""Host port out-of-context report"""
import json
import os
import re
import sys

# clock targets, a third above the full-size clocks
TARGETS = {"clk_eth_tx": 167.0, "rgmii_rxc": 167.0, "clk_core": 67.0}

# The shifted transmit clock only drives the TXC cell, whose inputs are constant.
UNTIMED = {"clk_eth_tx90"}

build = sys.argv[1]
seeds = [int(seed) for seed in sys.argv[2:]] or [1, 2, 3, 4]


def clock_of(name):
    for clock in list(TARGETS) + sorted(UNTIMED):
        if re.fullmatch(r"(\$glbnet\$)?" + re.escape(clock), name):
            return clock
    return None


def path_lines(path):
    steps = path.get("path", [])
    if not steps:
        return []
    start = steps[0]["from"]["cell"]
    nets = [step["net"] for step in steps if "net" in step]
    end = nets[-1] if nets else steps[-1]["to"]["cell"]
    logic = sum(1 for step in steps if step["type"] == "logic")
    delay = sum(step["delay"] for step in steps)
    return [f"      {delay:5.2f} ns, {logic} logic steps: {start[:60]} -> {end[:60]}"]


met = {}
for seed in seeds:
    report = os.path.join(build, f"seed{seed}.json")
    log = os.path.join(build, f"seed{seed}.log")
    print(f"eth: seed {seed}, reading {report}")
    if not os.path.exists(report) or not os.path.exists(log):
        print(f"seed {seed}: FAIL, no report or log")
        met[seed] = False
        continue
    text = open(log, errors="replace").read()
    if "Router2 time" not in text and "Routing complete" not in text:
        print(f"seed {seed}: FAIL, the log shows no finished routing")
        met[seed] = False
        continue
    data = json.load(open(report))

    found = {}
    for name, figures in data.get("fmax", {}).items():
        clock = clock_of(name)
        if clock is None:
            print(f"seed {seed}: FAIL, unknown clock {name}")
            found["?"] = 0.0
            continue
        found[clock] = figures["achieved"]

    seed_met = "?" not in found
    for clock, target in TARGETS.items():
        if clock not in found:
            print(f"seed {seed}: FAIL, no figure for {clock}")
            seed_met = False
            continue
        verdict = "PASS" if found[clock] >= target else "FAIL"
        seed_met &= verdict == "PASS"
        print(f"seed {seed}: {verdict}, {clock} {found[clock]:.2f} MHz against {target:.0f} MHz")
    for clock in UNTIMED:
        if clock in found:
            print(f"seed {seed}: {clock} {found[clock]:.2f} MHz, not judged")
        else:
            print(f"seed {seed}: {clock} has no register path")

    # worst path of each judged clock
    for path in data.get("critical_paths", []):
        source = clock_of(path.get("from", "").split(" ")[-1])
        sink = clock_of(path.get("to", "").split(" ")[-1])
        if source == sink and source in TARGETS:
            print(f"    worst path of {source}")
            for line in path_lines(path):
                print(line)
    met[seed] = seed_met

# seed 1 and at least one other must meet every target
others = [seed for seed in seeds if seed != 1 and met.get(seed)]
if not met.get(1) or not others:
    print(f"eth: FAIL, every target is not met on seed 1 and one other "
          f"({sum(met.values())} of {len(seeds)} seeds meet them)")
    print("eth: 0 passed, 1 failed")
    sys.exit(1)
print(f"eth: PASS, {sum(met.values())} of {len(seeds)} seeds meet every target")
print("eth: 1 passed, 0 failed")
