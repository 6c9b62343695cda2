#!/usr/bin/env python3
"""Check routed clock-crossing delays against the clock periods."""
import json
import re
import sys
from collections import defaultdict

# clock nets by name pattern, periods in ns
CLOCKS = [
    (r"clk_link|link_clk", "link", 10.0),
    (r"clk_core", "core", 20.0),
    (r"clk_mem", "mem", 7.5),
    (r"clk_eth_tx", "eth_tx", 8.0),
    (r"rgmii_rxc|clk_eth_rx", "eth_rx", 8.0),
]

# a LUT on the path is counted at this delay, since the dump has route delays only
LUT_DELAY_NS = 0.5


def domain(net):
    for pattern, name, period in CLOCKS:
        if net and re.search(pattern, net):
            return name, period
    return None, None


def bus_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_crossings.py crossings.json")
    try:
        arcs = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"crossings: cannot read {sys.argv[1]}: {error}")
    if not arcs:
        sys.exit("crossings: no crossing arcs in the dump")

    buses = defaultdict(list)
    unknown = set()
    for net, source, source_clock, sink, sink_clock, delay_ps, via_lut in arcs:
        source_domain, source_period = domain(source_clock)
        sink_domain, sink_period = domain(sink_clock)
        if source_domain is None or sink_domain is None:
            unknown.add(source_clock if source_domain is None else sink_clock)
            continue
        if source_domain == sink_domain:
            continue
        delay = delay_ps / 1000.0 + (LUT_DELAY_NS if via_lut else 0.0)
        buses[(bus_of(net), source_domain, sink_domain, min(source_period, sink_period))].append(delay)

    failed = 0
    print(f"crossings: {len(buses)} buses")
    for (bus, source_domain, sink_domain, limit), delays in sorted(buses.items()):
        worst = max(delays)
        spread = worst - min(delays)
        status = "ok" if worst < limit else "FAIL"
        if status == "FAIL":
            failed += 1
        print(f"crossings: {status} {source_domain}->{sink_domain} {bus} bits {len(delays)} "
              f"worst {worst:.2f} ns spread {spread:.2f} ns limit {limit:.1f} ns")
    for clock in sorted(unknown):
        print(f"crossings: FAIL clock net {clock} has no period")
        failed += 1
    print(f"crossings: {len(buses) - failed if failed <= len(buses) else 0} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
