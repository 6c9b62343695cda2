#!/usr/bin/env python3
"""Timing report of a routed nextpnr-ecp5 run.

timing_report.py [--expect-hold] NEXTPNR_LOG VERSION_FILE EXIT_CODE_FILE
"""
import re
import sys

# clock, target in MHz, whether it has register paths of its own
CLOCKS = {
    "clk_core": (50.0, True),
    "clk_mem": (133.33, True),
    "clk_mem_shifted": (133.33, False),
    "clk_eth_tx": (125.0, True),
    "clk_eth_tx90": (125.0, False),
    "rgmii_rxc": (125.0, True),
    "clk_link": (100.0, True),
    "resets.clk_button": (2.42, True),
}

# nextpnr-ecp5 0.11.1 analyses hold in the timing report after routing and
# prints a hold section only when it finds violations (make hold-canary shows
# it on a design built to violate hold). For any other version that is not
# known, so the check fails.
HOLD_VERSION = "nextpnr-0.11.1"

INFO = r"Info: "
PATH_LINE = re.compile(r"Info:\s+(clk-to-q|clk-skew|routing|logic|setup|hold|source|sink)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                       r"(Source|Net|Sink)?\s*(.*)")
PASS_THROUGH = [
    r"Info:\s+type curr\s+total name",
    r"Info:\s+Sink \S+",
    r"Info:\s+Defined in:",
    r"Info:\s+\S+:\d+[.\d-]*(\|\S+)?",
    r"Info:\s+\S+\.(v|sv):[\d.-]+",
    r"Info: Max delay .*: -?[\d.]+ ns",
    r"Info: Slack histogram:",
    r"Info:\s+legend: .*",
    r"Info:\s+\+ represents .*",
    r"Info: \[\s*-?\d+,\s*-?\d+\) \|[*+ ]*",
    r"Info: Checksum: 0x[0-9a-f]+",
    r"\d+ warnings?, \d+ errors?",
    r"Info: Program finished normally\.",
]
PASS_THROUGH = [re.compile(pattern) for pattern in PASS_THROUGH]


def clock_name(net):
    return re.sub(r"\$TRELLIS_IO_IN$", "", net.replace("$glbnet$", ""))


def main():
    arguments = sys.argv[1:]
    expect_hold = arguments[:1] == ["--expect-hold"]
    if expect_hold:
        arguments = arguments[1:]
    if len(arguments) != 3:
        sys.exit(__doc__)
    problems = []
    try:
        lines = open(arguments[0], errors="replace").read().splitlines()
        version_text = open(arguments[1]).read()
        exit_code = open(arguments[2]).read().strip()
    except OSError as error:
        print(f"timing: FAIL cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
    match = re.search(r"\(Version (\S+)\)", version_text)
    version = match.group(1) if match else "unknown version"
    print(f"timing: {version}, exit code {exit_code}")
    if exit_code == "124":
        problems.append("nextpnr was stopped by the time limit")
    elif exit_code != "0":
        problems.append(f"nextpnr exit code {exit_code}")

    # whole log: constraints and unconstrained I/O
    constraints = {}
    for line in lines:
        match = re.search(r"constraining clock net '([^']+)' to ([\d.]+) MHz", line)
        if match:
            constraints[clock_name(match.group(1))] = float(match.group(2))
        match = re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
        if match:
            constraints[clock_name(match.group(2))] = float(match.group(1))
        if re.search(r"is unconstrained in LPF|ignoring clock constraint|No cell matched", line):
            problems.append(f"constraint: {line.strip()}")

    # the report after routing starts behind the router's legality check
    ends = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not ends:
        problems.append("no routing completed, so there is no report after routing and no hold analysis")
        report = []
    else:
        report = lines[ends[-1] + 1:]
        if not any(line.startswith("Info: Program finished normally.") for line in report):
            problems.append("the log ends before nextpnr finished")

    fmax, no_paths, paths, hold = {}, set(), {}, []
    hold_count = None
    current = None
    for line in report:
        if not line.strip() or line.startswith("Info: Router1 time"):
            current = None if not line.strip() else current
            continue
        match = re.match(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                         r"\((PASS|FAIL) at ([\d.]+) MHz\)", line)
        if match:
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))
            continue
        match = re.match(r"Info: Clock '([^']+)' has no interior paths", line)
        if match:
            no_paths.add(clock_name(match.group(1)))
            continue
        match = re.match(r"Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):", line)
        if match:
            current = paths.setdefault(clock_name(match.group(1)), [])
            continue
        match = re.match(r"Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':", line)
        if match:
            current = []
            continue
        match = re.match(r"Info: (\d+) Hold/min time violations", line)
        if match:
            hold_count = int(match.group(1))
            continue
        match = re.match(r"ERROR: Hold/min time violation for clock '([^']+)':", line)
        if match:
            current = []
            hold.append((clock_name(match.group(1)), current))
            continue
        match = PATH_LINE.match(line)
        if match and current is not None:
            current.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(5).strip()))
            continue
        match = re.match(r"Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing", line)
        if match and current is not None:
            continue
        if any(pattern.fullmatch(line.rstrip()) for pattern in PASS_THROUGH):
            continue
        problems.append(f"unparsed line in the report after routing: {line.strip()}")

    if report and not fmax:
        problems.append("no Max frequency lines after routing")
    if report and not paths:
        problems.append("no critical path sections after routing")

    # The hold canary must show violations with their paths, and nothing else matters
    if expect_hold:
        found = hold_count is not None and hold_count > 0 and hold and all(path for _, path in hold)
        unparsed = [problem for problem in problems if problem.startswith("unparsed")]
        for problem in unparsed:
            print(f"timing: ERROR {problem}")
        if found and not unparsed:
            print(f"timing: PASS hold canary, {hold_count} violations reported, worst slack {hold[0][1][-1][2]:.2f} ns")
            sys.exit(0)
        print("timing: FAIL hold canary, no hold violation parsed from a design built to violate hold")
        sys.exit(1)

    # every clock against its target
    for clock in sorted(set(fmax) | no_paths | set(constraints)):
        if clock not in CLOCKS and not clock.startswith(("link_clk", "clk_ref")):
            problems.append(f"{clock}: clock not in the clock plan")
    for clock, (target, interior) in CLOCKS.items():
        constraint = constraints.get(clock)
        # the log rounds derived constraints to 0.1 MHz
        if constraint is None or abs(constraint - target) > 0.051:
            problems.append(f"{clock}: constrained to {constraint} MHz in the log, planned {target} MHz")
        if clock in fmax:
            achieved, checked_at, verdict = fmax[clock]
            path = paths.get(clock, [])
            worst = ""
            if path:
                source = next((item[3] for item in path if item[0] == "clk-to-q"), "?")
                sink = path[-1][3]
                worst = f", worst path {path[-1][2]:.2f} ns from {source} to {sink}"
            status = "PASS" if achieved >= target and verdict == "PASS" else "FAIL"
            print(f"timing: {status} {clock} {achieved:.2f} MHz, target {target:.2f} MHz{worst}")
            if status == "FAIL":
                problems.append(f"{clock}: {achieved:.2f} MHz below {target:.2f} MHz")
            if abs(checked_at - target) > 0.051:
                problems.append(f"{clock}: checked at {checked_at} MHz, planned {target} MHz")
        elif clock in no_paths and not interior:
            print(f"timing: PASS {clock} has no register paths of its own (I/O clock), constrained to "
                  f"{constraint} MHz")
        elif report:
            problems.append(f"{clock}: no Max frequency line after routing")

    # hold
    if hold_count is not None or hold:
        shown = ", ".join(f"{clock} slack {path[-1][2]:.2f} ns at {path[-1][3]}" for clock, path in hold[:3] if path)
        problems.append(f"hold: {hold_count} violations, worst shown: {shown}")
        print(f"timing: FAIL hold, {hold_count} violations")
    elif not report:
        print("timing: FAIL hold, no hold analysis (no report after routing)")
    elif version != HOLD_VERSION:
        problems.append(f"hold: {version} is not {HOLD_VERSION}, whose hold report is known")
    else:
        print("timing: PASS hold analysed after routing, no violations")

    for problem in problems:
        print(f"timing: ERROR {problem}")
    if problems:
        print(f"timing: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("timing: PASS")


if __name__ == "__main__":
    main()
