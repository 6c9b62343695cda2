#!/usr/bin/env python3
"""Check that the registers of the interface timing budgets sit in the I/O cells.

check_io_registers.py ROUTED_JSON
"""
import json
import re
import sys

# port pattern, registers the budget needs in the I/O cell, their clock
BUDGET = [
    (r"sdram_(cs_n|ras_n|cas_n|we_n|cke|ba\[\d\]|a\[\d+\]|dqm\[\d\])", ("output",), "clk_mem"),
    (r"sdram_dq\[\d+\]", ("output", "enable", "input"), "clk_mem"),
    (r"sdram_clk", ("ddr_output",), "clk_mem_shifted"),
    (r"rgmii_(rx_ctl|rxd\[\d\])", ("ddr_input",), "rgmii_rxc"),
    (r"rgmii_(tx_ctl|txd\[\d\])", ("ddr_output",), "clk_eth_tx"),
    (r"rgmii_txc", ("ddr_output",), "clk_eth_tx90"),
    (r"link_(data\[\d\]|frame)", ("ddr_input",), "clk_link"),
    (r"eject", ("output",), "clk_core"),
]
PORTS_PER_GROUP = {0: 23, 1: 32, 2: 1, 3: 5, 4: 5, 5: 1, 6: 3, 7: 1}


def clock_name(names):
    for name in names:
        clean = re.sub(r"\$TRELLIS_IO_IN$", "", name.replace("$glbnet$", ""))
        if "$" not in clean:
            return clean
    return names[0] if names else "none"


def used(cell, port):
    return bool(cell["connections"].get(port))


def registers_in(cell):
    parameters = cell.get("parameters", {})
    found = set()
    if parameters.get("OUTREG.OUTREGMODE") == "FF":
        found.add("output")
    if parameters.get("TSREG.OUTREGMODE") == "FF":
        found.add("enable")
    if parameters.get("FF.INREGMODE") == "FF":
        found.add("input")
    if parameters.get("MODE") == "IDDRX1_ODDRX1":
        if used(cell, "RXDATA0") and used(cell, "RXDATA1"):
            found.add("ddr_input")
        if used(cell, "TXDATA0") and used(cell, "TXDATA1"):
            found.add("ddr_output")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"io-registers: FAIL cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    drivers, loads = {}, {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if direction == "output":
                    drivers[bit] = name
                elif direction == "input" and cell["type"] == "TRELLIS_FF":
                    loads.setdefault(bit, []).append(name)
    by_bel = {cell["attributes"].get("NEXTPNR_BEL"): name for name, cell in cells.items()
              if "NEXTPNR_BEL" in cell.get("attributes", {})}
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = name

    errors = []
    counts = {index: 0 for index in PORTS_PER_GROUP}
    passed = 0
    for port, info in sorted(module["ports"].items()):
        for index, bit in enumerate(info["bits"]):
            label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            group = next((number for number, (pattern, _, _) in enumerate(BUDGET) if re.fullmatch(pattern, label)), None)
            if group is None:
                continue
            _, wanted, clock = BUDGET[group]
            counts[group] += 1
            pad = pads.get(bit)
            if pad is None:
                errors.append(f"{label}: no I/O buffer found")
                continue
            bel = cells[pad]["attributes"].get("NEXTPNR_BEL", "")
            match = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", bel)
            if not match:
                errors.append(f"{label}: I/O buffer {pad} is not placed on a PIO ({bel or 'unplaced'})")
                continue
            logic = by_bel.get(f"{match.group(1)}/IOLOGIC{match.group(2)}") or \
                by_bel.get(f"{match.group(1)}/SIOLOGIC{match.group(2)}")
            found = registers_in(cells[logic]) if logic else set()
            missing = [register for register in wanted if register not in found]
            if missing:
                where = []
                for pin in ("I", "T"):
                    source = cells[pad]["connections"].get(pin, [])
                    if source and drivers.get(source[0]):
                        driver = drivers[source[0]]
                        where.append(f"pad pin {pin} driven from {driver} at "
                                     f"{cells[driver]['attributes'].get('NEXTPNR_BEL', 'unplaced')}")
                for bit_in in cells[pad]["connections"].get("O", []):
                    for load in loads.get(bit_in, [])[:2]:
                        where.append(f"pad output read by {load} at "
                                     f"{cells[load]['attributes'].get('NEXTPNR_BEL', 'unplaced')}")
                detail = "; ".join(where) if where else "no register packed"
                errors.append(f"{label}: {', '.join(missing)} register not in the I/O cell at {bel} ({detail})")
                continue
            actual = clock_name(names.get(cells[logic]["connections"].get("CLK", [None])[0], []))
            if actual != clock:
                errors.append(f"{label}: I/O cell {logic} is clocked by {actual}, the budget assumes {clock}")
                continue
            passed += 1
            print(f"io-registers: ok {label} {', '.join(wanted)} in {cells[logic]['attributes']['NEXTPNR_BEL']} "
                  f"on {actual}")

    for group, expected in PORTS_PER_GROUP.items():
        if counts[group] != expected:
            errors.append(f"{BUDGET[group][0]}: {counts[group]} ports found, the budget has {expected}")
    for error in errors:
        print(f"io-registers: FAIL {error}")
    print(f"io-registers: {passed} passed, {len(errors)} failed")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
