#!/usr/bin/env python3
"""Check the scheduler and read table pair: registered request, routed timing."""
import json
import os
import re
import sys

TARGET_MHZ = 67.0
HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = ("u_chunk_scheduler", "u_read_table")

# table inputs from the scheduler, each bit to come straight from a flip-flop
REGISTERED = ["chunk_req_valid", "chunk_req_channel", "chunk_req_entry", "chunk_req_read",
              "outcome_valid", "outcome_channel", "outcome_entry", "outcome_read", "outcome_target",
              "outcome_status", "outcome_count", "outcome_cost", "outcome_last"]

# scheduler inputs from the table, listed only
RETURNED = ["chunk_req_ready", "chunk_rsp_valid", "chunk_rsp_go", "chunk_rsp_bank", "chunk_rsp_live",
            "chunk_rsp_trace", "chunk_rsp_generation", "outcome_ready"]

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
STEP = re.compile(r"Info:\s+(clk-to-q|logic|routing|setup)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(Source|Net)\s+(\S+)")
SINK = re.compile(r"Info:\s+Sink\s+(\S+)\s*$")
KNOWN = [
    re.compile(r"Info:\s+type\s+curr\s+total\s+name\s*$"),
    re.compile(r"Info:\s+Defined in:\s*$"),
    re.compile(r"Info:\s+\S+:\d+\.\d+-\d+\.\d+\s*$"),
]
SUMMARY = re.compile(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def check_options(build):
    path = os.path.join(build, "synth_options.txt")
    if not os.path.exists(path):
        fail(f"no synthesis options in {build}")
    used = open(path).read().split()
    text = open(os.path.join(HERE, "..", "top", "Makefile")).read()
    match = re.search(r"^SYNTH_OPTIONS\s*\?=\s*(.+?)\s*$", text, re.M)
    if not match:
        fail("no SYNTH_OPTIONS line in syn/top/Makefile")
    if used != match.group(1).split():
        fail(f"pair synthesized with '{' '.join(used)}', the full build uses '{match.group(1)}'")
    print(f"synthesis: {' '.join(used)}, as the full build")


def bit_drivers(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                drivers[bit] = (name, cell["type"], port)
    return drivers


def describe(bits, drivers):
    kinds = set()
    for bit in bits:
        if isinstance(bit, str):
            kinds.add(f"constant {bit}")
        else:
            _, kind, port = drivers.get(bit, ("", "input port", ""))
            kinds.add(f"{kind}.{port}" if port else kind)
    return ", ".join(sorted(kinds))


def check_netlist(build):
    path = os.path.join(build, "admission_unit.json")
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    module = json.load(open(path))["modules"]["admission_unit"]
    drivers = bit_drivers(module)
    nets = module["netnames"]

    # the table's side of each port, then the scheduler's
    def port_bits(name):
        for unit in ("u_read_table", "u_chunk_scheduler"):
            if f"{unit}.{name}" in nets:
                return nets[f"{unit}.{name}"]["bits"]
        return nets[name]["bits"] if name in nets else None

    print("netlist: scheduler outputs into the table")
    problems = []
    for name in REGISTERED:
        bits = port_bits(name)
        if bits is None:
            problems.append(f"{name} has no net in the netlist, so its driver is unknown")
            print(f"    {name:20s} no net")
            continue
        flops = all(not isinstance(bit, str) and drivers.get(bit, ("", "", ""))[1:] == ("TRELLIS_FF", "Q")
                    for bit in bits)
        print(f"    {name:20s} {len(bits):3d} bits from {describe(bits, drivers)}")
        if not flops:
            problems.append(f"{name} is not driven by flip-flops only")
    print("netlist: table outputs into the scheduler")
    for name in RETURNED:
        bits = port_bits(name)
        print(f"    {name:20s} " + ("no net" if bits is None else
                                    f"{len(bits):3d} bits from {describe(bits, drivers)}"))
    for problem in problems:
        print(f"    {problem}")
    return not problems


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS else None


def critical_path(text, log):
    reports = text.split("Critical path report for clock")
    if len(reports) < 2:
        fail(f"no critical path report in {log}")
    steps, cells = [], []
    for line in reports[-1].splitlines()[1:]:
        if SUMMARY.match(line):
            return steps, cells
        step, sink = STEP.match(line), SINK.match(line)
        if step:
            steps.append((step.group(1), float(step.group(2)), float(step.group(3)), step.group(5)))
            if step.group(4) == "Source":
                cells.append(step.group(5))
        elif sink:
            cells.append(sink.group(1))
        elif not any(pattern.match(line) for pattern in KNOWN):
            fail(f"unparsed line in the critical path of {log}: {line.strip()[:100]}")
    fail(f"critical path report in {log} has no closing summary")


def check_seed(build, seed):
    log = os.path.join(build, f"seed{seed}.log")
    if not os.path.exists(log):
        fail(f"seed {seed}: no log {log}")
    text = open(log, errors="replace").read()
    routed = text.rfind("Routing complete")
    if routed < 0:
        fail(f"seed {seed}: routing did not complete in {log}")
    text = text[routed:]
    clocks = {clock: (float(fmax), float(target)) for clock, fmax, _, target in FREQUENCY.findall(text)}
    if "clk" not in clocks:
        fail(f"seed {seed}: no routed frequency for clk in {log}")
    fmax, target = clocks["clk"]
    if abs(target - TARGET_MHZ) > 0.05:
        fail(f"seed {seed}: clk constrained to {target:.2f} MHz, not {TARGET_MHZ:.0f}")

    steps, cells = critical_path(text, log)
    if not steps:
        fail(f"seed {seed}: empty critical path in {log}")
    total = steps[-1][2]
    if abs(1000.0 / total - fmax) > 0.02 * fmax:
        fail(f"seed {seed}: path of {total:.2f} ns does not match {fmax:.2f} MHz in {log}")

    # units in the order the path visits them
    visited = []
    for cell in cells:
        unit = unit_of(cell)
        if unit and (not visited or visited[-1] != unit):
            visited.append(unit)
    logic = sum(step[1] for step in steps if step[0] == "logic")
    met = fmax >= TARGET_MHZ
    print(f"seed {seed}: {'PASS' if met else 'FAIL'}, {fmax:.2f} MHz against {TARGET_MHZ:.0f} MHz, "
          f"{total:.2f} ns, {sum(1 for step in steps if step[0] == 'logic')} logic steps ({logic:.2f} ns)")
    print(f"    from {cells[0]}")
    print(f"    to   {cells[-1]}")
    print(f"    units: {' -> '.join(visited) if visited else 'none named'}")

    # the request side must stay inside one unit, the ready side is listed
    crossed = "u_chunk_scheduler" in visited and "u_read_table" in visited[visited.index("u_chunk_scheduler"):]
    if crossed:
        print("    the worst path runs from scheduler logic into the table")
    elif len(visited) > 1:
        print("    the worst path runs from the table's grant into the scheduler")
    return met and not crossed


def main():
    if len(sys.argv) < 3:
        print("usage: admission_report.py BUILD SEED...")
        return 1
    build = sys.argv[1]
    seeds = sys.argv[2:]
    print(f"admission report: {build}, seeds {' '.join(seeds)}")
    check_options(build)
    registered = check_netlist(build)
    results = {seed: check_seed(build, seed) for seed in seeds}
    missed = [seed for seed, good in results.items() if not good]
    if not registered:
        fail("a scheduler output reaches the table through logic")
    if missed:
        fail(f"seed {' '.join(missed)} missed {TARGET_MHZ:.0f} MHz or ran from the scheduler into the table")
    print(f"PASS: registered request, and every seed meets {TARGET_MHZ:.0f} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
