#!/usr/bin/env python3
"""Check the LPF against the pin table, the bank plan and the Trellis device database.

check_pins.py LPF TOP_SV [PINS_RST]

PINS_RST defaults to doc/pins.rst of this repository.
"""
import json
import os
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# port pattern, banks, I/O type, extra rule
PLAN = [
    (r"link_clk", {6}, "LVDS", "LLC_GPLL0T_IN"),
    (r"link_(data\[\d\]|frame)", {6}, "LVDS", "true"),
    (r"eject", {6}, "LVDS", "true_output"),
    (r"sdram_.*", {2, 3}, "LVCMOS33", None),
    (r"rgmii_rxc", {0, 1}, "LVCMOS33", "PCLK"),
    (r"clk_ref_ur", {0, 1}, "LVCMOS33", "URC_GPLL"),
    (r"clk_ref_ul", {0, 1}, "LVCMOS33", "ULC_GPLL"),
    (r"(rgmii_.*|mdc|mdio|phy_reset_n|reset_button_n|led\[\d\])", {0, 1}, "LVCMOS33", None),
]
CLOCKS = {"link_clk": 100.0, "clk_ref_ur": 25.0, "clk_ref_ul": 25.0, "rgmii_rxc": 125.0}
VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}


def top_ports(path):
    ports = []
    text = open(path).read()
    header = text[text.index("module levanter_top"):text.index(");")]
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        _, high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            ports.extend(f"{name}[{i}]" for i in range(int(low), int(high) + 1))
    return ports


def read_lpf(path, errors):
    sites, types, frequencies = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line)
        if match:
            settings = dict(item.split("=") for item in match.group(2).split())
            types[match.group(1)] = settings.get("IO_TYPE")
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        errors.append(f"line {number}: not understood: {line}")
    return sites, types, frequencies


def expand(spec):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not match:
        return [spec]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_pin_table(path, errors):
    """Return port: (site, complement, bank, I/O type) from the Pins section of the document."""
    text = open(path).read()
    match = re.search(r"\nPins\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not match:
        errors.append(f"{path}: no Pins section")
        return {}
    rows, row = [], None
    for line in match.group(1).splitlines():
        start = re.match(r"   \* - (.*)", line)
        cell = re.match(r"     - ?(.*)", line)
        more = re.match(r"       (\S.*)", line)
        if start:
            row = [start.group(1).strip()]
            rows.append(row)
        elif cell and row is not None:
            row.append(cell.group(1).strip())
        elif more and row is not None:
            row[-1] += " " + more.group(1).strip()
    if not rows or rows[0][:4] != ["Port", "Sites", "Bank", "I/O type"]:
        errors.append(f"{path}: the pin table does not start with Port, Sites, Bank, I/O type")
        return {}
    table = {}
    for row in rows[1:]:
        if len(row) < 4:
            errors.append(f"{path}: pin table row {row} has fewer than four columns")
            continue
        ports = [port for spec in re.findall(r"``([^`]+)``", row[0]) for port in expand(spec)]
        sites = re.findall(r"([A-Z]\d+)(?:\s*\(([A-Z]\d+)\))?", row[1])
        if not ports or len(ports) != len(sites) or re.sub(r"[A-Z]\d+|\(|\)|,|\s", "", row[1]):
            errors.append(f"{path}: row {row[0]} has {len(ports)} ports and sites '{row[1]}', "
                          f"which is not one site each")
            continue
        if not re.fullmatch(r"\d", row[2]):
            errors.append(f"{path}: row {row[0]} has bank '{row[2]}', not one bank")
            continue
        for port, (site, complement) in zip(ports, sites):
            if port in table:
                errors.append(f"{path}: {port} is listed twice")
            table[port] = (site, complement or None, int(row[2]), row[3])
    return table


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    document = sys.argv[3] if len(sys.argv) == 4 else \
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "doc", "pins.rst")
    errors = []
    database = json.load(open(IODB))
    pins = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    ports = top_ports(sys.argv[2])
    sites, types, frequencies = read_lpf(sys.argv[1], errors)
    table = read_pin_table(document, errors)
    print(f"pins: {len(ports)} ports in the top level, {len(sites)} LOCATE lines, {len(table)} rows in the pin table")

    used = {}
    bank_voltage = {}
    for port in ports:
        site = sites.get(port)
        io_type = types.get(port)
        if site is None or io_type is None:
            errors.append(f"{port}: no LOCATE or no IO_TYPE")
            continue
        if site not in pins:
            errors.append(f"{port}: site {site} is not a {PACKAGE} pin")
            continue
        pin = pins[site]
        info = metadata[(pin["row"], pin["col"], pin["pio"])]
        bank, function = info["bank"], info.get("function", "")
        plan = next((p for p in PLAN if re.fullmatch(p[0], port)), None)
        if plan is None:
            errors.append(f"{port}: not in the pin plan")
            continue
        _, banks, plan_type, rule = plan
        if bank not in banks:
            errors.append(f"{port}: {site} is in bank {bank}, planned {sorted(banks)}")
        if io_type != plan_type:
            errors.append(f"{port}: IO_TYPE {io_type}, planned {plan_type}")
        if rule in ("LLC_GPLL0T_IN",) and function != rule:
            errors.append(f"{port}: {site} has function '{function}', needs {rule}")
        if rule in ("URC_GPLL", "ULC_GPLL") and not re.fullmatch(rule + r"\dT_IN", function):
            errors.append(f"{port}: {site} has function '{function}', needs a {rule} true input")
        if rule == "PCLK" and not function.startswith("PCLKT"):
            errors.append(f"{port}: {site} has function '{function}', needs a PCLK true input")
        if rule == "true" and pin["pio"] not in ("A", "C"):
            errors.append(f"{port}: {site} is PIO {pin['pio']}, not the true pin of a pair")
        if rule == "true_output" and pin["pio"] != "A":
            errors.append(f"{port}: {site} is PIO {pin['pio']}, true LVDS output needs an A/B pair")
        taken = [site]
        complement = []
        if io_type == "LVDS":
            partner = {"A": "B", "C": "D"}.get(pin["pio"])
            complement = [s for s, p in pins.items()
                          if partner and (p["row"], p["col"], p["pio"]) == (pin["row"], pin["col"], partner)]
            if not complement:
                errors.append(f"{port}: {site} has no complement pin in {PACKAGE}")
            taken += complement

        # the document's pin table, pin by pin
        if port not in table:
            errors.append(f"{port}: not in the pin table of the document")
        else:
            doc_site, doc_complement, doc_bank, doc_type = table[port]
            if doc_site != site:
                errors.append(f"{port}: constraint site {site}, document {doc_site}")
            if doc_complement != (complement[0] if complement else None):
                errors.append(f"{port}: complement {complement[0] if complement else 'none'} in the database, "
                              f"document {doc_complement or 'none'}")
            if doc_bank != bank:
                errors.append(f"{port}: {site} is in bank {bank}, document {doc_bank}")
            if doc_type != io_type:
                errors.append(f"{port}: IO_TYPE {io_type}, document {doc_type}")
        for item in taken:
            if item in used:
                errors.append(f"{port}: {item} is also used by {used[item]}")
            used[item] = port
        voltage = VCCIO.get(io_type)
        if bank_voltage.setdefault(bank, voltage) != voltage:
            errors.append(f"{port}: bank {bank} mixes {bank_voltage[bank]} V and {voltage} V")

    for port in set(sites) | set(types):
        if port not in ports:
            errors.append(f"{port}: constrained but not a top-level port")
    for port in table:
        if port not in ports:
            errors.append(f"{port}: in the pin table but not a top-level port")
    for clock, value in CLOCKS.items():
        if frequencies.get(clock) != value:
            errors.append(f"{clock}: FREQUENCY {frequencies.get(clock)} MHz, planned {value} MHz")

    for error in errors:
        print("pins: ERROR", error)
    if errors:
        print(f"pins: FAIL, {len(errors)} errors")
        sys.exit(1)
    print(f"pins: {len(ports)} ports checked, banks {sorted(bank_voltage)}, PASS")


if __name__ == "__main__":
    main()
