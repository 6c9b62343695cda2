#!/usr/bin/env python3
"""Check the LPF against the pin and bank plan and the Trellis device database.

check_pins.py LPF TOP_SV
"""
import json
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


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    errors = []
    database = json.load(open(IODB))
    pins = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    ports = top_ports(sys.argv[2])
    sites, types, frequencies = read_lpf(sys.argv[1], errors)
    print(f"pins: {len(ports)} ports in the top level, {len(sites)} LOCATE lines")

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
        if io_type == "LVDS":
            partner = {"A": "B", "C": "D"}.get(pin["pio"])
            complement = [s for s, p in pins.items()
                          if partner and (p["row"], p["col"], p["pio"]) == (pin["row"], pin["col"], partner)]
            if not complement:
                errors.append(f"{port}: {site} has no complement pin in {PACKAGE}")
            taken += complement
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
