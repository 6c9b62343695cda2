#!/usr/bin/env python3
"""RGMII I/O cell check"""
import json
import re
import sys

# pin, direction, clock net of its DDR cell
PINS = [(f"rgmii_rxd[{bit}]", "input", "rgmii_rxc") for bit in range(4)] + [
    ("rgmii_rx_ctl", "input", "rgmii_rxc")] + [
    (f"rgmii_txd[{bit}]", "output", "clk_eth_tx") for bit in range(4)] + [
    ("rgmii_tx_ctl", "output", "clk_eth_tx"),
    ("rgmii_txc", "output", "clk_eth_tx90")]

# a packed or routed netlist of the whole design, from nextpnr --write
if len(sys.argv) != 2:
    sys.exit("usage: eth_iologic.py NETLIST.json")
print(f"eth_iologic: reading {sys.argv[1]}")
netlist = json.load(open(sys.argv[1]))
module = netlist["modules"].get("top") or next(iter(netlist["modules"].values()))
cells = module["cells"]

# names of every net bit
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        names.setdefault(bit, []).append(name)


def clock_name(bit):
    for name in names.get(bit, []):
        match = re.fullmatch(r"\$glbnet\$(\w+?)(\$TRELLIS_IO_IN)?", name)
        if match:
            return match.group(1)
    return None


def site(bel):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/\w+([AB])", bel or "")
    return match.groups() if match else None


# I/O logic cells by the pad net they face
iologic = {}
for name, cell in cells.items():
    if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
        for port in ("PADDI", "IOLDO"):
            for bit in cell["connections"].get(port, []):
                iologic[bit] = (name, cell)

failed = 0
for pin, direction, clock in PINS:
    pads = [(name, cell) for name, cell in cells.items()
            if cell["type"] == "TRELLIS_IO" and name.split("$")[0] == pin]
    if len(pads) != 1:
        print(f"{pin}: FAIL, {len(pads)} pad cells")
        failed += 1
        continue
    pad_name, pad = pads[0]
    pad_bel = pad["attributes"].get("NEXTPNR_BEL", pad["attributes"].get("BEL"))
    location = pad["attributes"].get("LOC", "?")
    pad_port = "O" if direction == "input" else "IOLDO"
    pad_bits = pad["connections"].get(pad_port, [])
    found = iologic.get(pad_bits[0]) if pad_bits else None
    if found is None:
        print(f"{pin}: FAIL, pad {location} has no I/O logic cell on {pad_port}")
        failed += 1
        continue
    logic_name, logic = found

    problems = []
    mode = logic["parameters"].get("MODE", "")
    if mode != "IDDRX1_ODDRX1":
        problems.append(f"mode {mode or 'none'}")
    data_ports = ("RXDATA0", "RXDATA1") if direction == "input" else ("TXDATA0", "TXDATA1")
    for port in data_ports:
        if not logic["connections"].get(port):
            problems.append(f"{port} unconnected")
    logic_bel = logic["attributes"].get("NEXTPNR_BEL", logic["attributes"].get("BEL"))
    if logic_bel and pad_bel and site(logic_bel) != site(pad_bel):
        problems.append(f"placed at {logic_bel}, pad at {pad_bel}")
    clock_bits = logic["connections"].get("CLK", [])
    seen_clock = clock_name(clock_bits[0]) if clock_bits else None
    if seen_clock != clock:
        problems.append(f"clocked by {seen_clock}, not {clock}")

    if problems:
        print(f"{pin}: FAIL, {', '.join(problems)}")
        failed += 1
    else:
        print(f"{pin}: PASS, pad {location} {pad_bel or 'unplaced'}, {logic['type']} "
              f"{logic_bel or 'unplaced'}, {mode}, {'/'.join(data_ports)}, clock {clock}")

print(f"eth_iologic: {len(PINS) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
