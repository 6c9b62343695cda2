#!/usr/bin/env python3
"""Check the routed clock crossings dumped by crossings_dump.py."""
import json
import os
import re
import sys
from collections import defaultdict

# clock nets by name pattern, periods in ns
CLOCKS = [
    (r"clk_link", "link", 10.0),
    (r"clk_core", "core", 20.0),
    (r"clk_mem_shifted", "mem_shifted", 7.5),
    (r"clk_mem(?!_shifted)", "mem", 7.5),
    (r"clk_eth_tx90", "eth_tx90", 8.0),
    (r"clk_eth_tx(?!90)", "eth_tx", 8.0),
    (r"rgmii_rxc|clk_eth_rx", "eth_rx", 8.0),
    (r"clk_button", "button", 412.9),
]

# flop inputs that may take a crossing, the first synchronizer flop's data or clear
FLOP_INPUTS = {"DI", "M", "LSR"}

failed = []


def stop(message):
    # print on stdout, so that the saved report shows why the check stopped
    print(message)
    sys.exit(1)


def fail(message):
    failed.append(message)
    print(f"crossings: FAIL {message}")


def domain(net):
    for pattern, name, period in CLOCKS:
        if net and re.search(pattern, net):
            return name, period
    return None, None


def bus_of(net):
    return re.sub(r"\[\d+\]$", "", net or "?")


def clock_to_q(report_path):
    """Largest flop clock-to-Q in the run's own timing report."""
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        stop(f"crossings: FAIL cannot read the timing report {report_path}: {error}")
    delays = [segment["delay"] for path in report.get("critical_paths", []) for segment in path.get("path", [])
              if segment.get("type") == "clk-to-q" and segment.get("from", {}).get("port") == "Q"]
    if not delays:
        stop(f"crossings: FAIL no flop clock-to-Q in {report_path}")
    return max(delays)


def is_logic(cell):
    # the LUT RAM write port is wiring of the slice, not logic
    return cell["type"] != "TRELLIS_RAMW"


def main():
    if len(sys.argv) not in (2, 3):
        stop("crossings: FAIL usage: check_crossings.py crossings.json [report.json]")
    dump_path = sys.argv[1]
    report_path = sys.argv[2] if len(sys.argv) == 3 else os.path.join(os.path.dirname(dump_path), "report.json")

    # read the dump and the run's clock-to-Q
    try:
        dump = json.load(open(dump_path))
    except (OSError, ValueError) as error:
        stop(f"crossings: FAIL cannot read {dump_path}: {error}")
    if not isinstance(dump, dict) or not all(key in dump for key in ("arcs", "unclassified", "clocks")):
        stop(f"crossings: FAIL {dump_path} is not a crossing dump")
    arcs = dump["arcs"]
    if not arcs:
        stop("crossings: FAIL no crossing arcs in the dump")
    tco = clock_to_q(report_path)
    print(f"crossings: {len(arcs)} arcs, flop clock-to-Q {tco:.3f} ns from {report_path}")

    # every clock must have a period
    for clock in dump["clocks"]:
        if domain(clock)[0] is None:
            fail(f"clock net {clock} has no period")

    for entry in dump["unclassified"]:
        fail(f"cannot classify {entry['net']} into {entry['cell']}.{entry['port']} ({entry['reason']})")

    # group the arcs into buses
    buses = defaultdict(list)
    async_inputs = defaultdict(list)
    for arc in arcs:
        source_domain, source_period = domain(arc["source_clock"])
        sink_domain, sink_period = domain(arc["sink_clock"])
        if sink_domain is None or (arc["kind"] != "async" and source_domain is None):
            fail(f"arc {arc['source_net']} -> {arc['sink']} has a clock without a period")
            continue
        if arc["kind"] == "async":
            async_inputs[(arc["source"], sink_domain)].append(arc)
            continue
        key = (arc["kind"], bus_of(arc["source_net"]), source_domain, sink_domain,
               bus_of(arc.get("sink_net") or arc["sink"]), min(source_period, sink_period))
        buses[key].append(arc)

    # register crossings: no logic, a flop data or clear input, routed delay below the shorter period
    passed = 0
    print(f"crossings: {len(buses)} buses")
    for (kind, bus, source_domain, sink_domain, sink_bus, limit), members in sorted(buses.items()):
        label = f"{source_domain}->{sink_domain} {bus} -> {sink_bus}"
        problems = []
        if kind == "ram":
            print(f"crossings: ok {label} LUT RAM read under the FIFO pointers, bits {len(members)}")
            passed += 1
            continue
        if kind != "register":
            problems.append(f"source is a {kind}, not a register")
        logic = sorted({cell["cell"] for arc in members for cell in arc["logic"] if is_logic(cell)})
        if logic:
            problems.append(f"{len(logic)} logic cells on the path ({', '.join(logic[:3])})")
        if any(arc["truncated"] for arc in members):
            problems.append("more paths than the dump follows")
        ports = sorted({arc["sink_port"] for arc in members if arc["sink_type"] == "TRELLIS_FF"} - FLOP_INPUTS)
        if ports:
            problems.append(f"ends on flop input {', '.join(ports)}")
        delays = [tco + sum(hop["route_ps"] for hop in arc["hops"]) / 1000.0 for arc in members]
        worst = max(delays)
        skew = worst - min(delays)
        if worst >= limit:
            problems.append(f"routed delay {worst:.2f} ns not below {limit:.1f} ns")
        gray = " gray" if "gray" in bus else ""
        summary = (f"{label} bits {len(members)} worst {worst:.2f} ns skew {skew:.2f} ns "
                   f"limit {limit:.1f} ns{gray}")
        if problems:
            fail(f"{summary}: {'; '.join(problems)}")
        else:
            passed += 1
            print(f"crossings: ok {summary}")

    # asynchronous inputs: at most a one-input LUT (an inverter) before the first flop
    print(f"crossings: {len(async_inputs)} asynchronous inputs by destination domain")
    for (source, sink_domain), members in sorted(async_inputs.items()):
        name = members[0]["source_net"]
        cells = [cell for arc in members for cell in arc["logic"] if is_logic(cell)]
        logic = {cell["cell"] for cell in cells}
        combining = sorted({cell["cell"] for cell in cells
                            if cell["type"] != "TRELLIS_COMB" or cell["mode"] != "LOGIC" or len(cell["inputs"]) != 1})
        worst = max(sum(hop["route_ps"] for hop in arc["hops"]) / 1000.0 for arc in members)
        ports = sorted({arc["sink_port"] for arc in members if arc["sink_type"] == "TRELLIS_FF"} - FLOP_INPUTS)
        summary = (f"async {name} -> {sink_domain} flops {len(members)} inverters {len(logic) - len(combining)} "
                   f"route {worst:.2f} ns")
        if combining or ports:
            reasons = []
            if combining:
                reasons.append(f"combined with other signals in {', '.join(combining[:3])}")
            if ports:
                reasons.append(f"ends on flop input {', '.join(ports)}")
            fail(f"{summary}: {'; '.join(reasons)}")
        else:
            passed += 1
            print(f"crossings: ok {summary}")

    for ram in dump.get("two_clock_rams", []):
        first, _ = domain(ram["write_clock"])
        second, _ = domain(ram["read_clock"])
        if first is None or second is None:
            fail(f"block RAM {ram['cell']} has a clock without a period")
    print(f"crossings: {len(dump.get('two_clock_rams', []))} two-clock block RAMs, "
          f"{dump.get('interface_captures', 0)} pin captures in I/O registers, not crossings")
    print(f"crossings: {passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, TypeError, ValueError) as error:
        stop(f"crossings: FAIL malformed dump: {error!r}")
