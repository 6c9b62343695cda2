# SDRAM I/O register check, run by nextpnr-ecp5 --run after packing
import re

# register each pin group must have in its I/O cell, and the clock of that cell
GROUPS = [
    ("clock",          r"sdram_clk$",             {"MODE": "IDDRX1_ODDRX1"},  "clk_mem_shifted"),
    ("command, cke",   r"sdram_(cs_n|ras_n|cas_n|we_n|cke)$", {"OUTREG.OUTREGMODE": "FF"}, "clk_mem"),
    ("bank, address",  r"sdram_(ba|a)\[\d+\]$",   {"OUTREG.OUTREGMODE": "FF"}, "clk_mem"),
    ("mask",           r"sdram_dqm\[\d+\]$",      {"OUTREG.OUTREGMODE": "FF"}, "clk_mem"),
    ("data",           r"sdram_dq\[\d+\]$",
     {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"}, "clk_mem"),
]
EXPECTED = {"clock": 1, "command, cke": 5, "bank, address": 14, "mask": 4, "data": 32}


def port_net(cell, name):
    for key, port in cell.ports:
        if key == name and port.net:
            return port.net
    return None


def io_logic(io):
    # follow the pad cell's fabric ports to the IOLOGIC or SIOLOGIC beside it
    for name in ("IOLDO", "IOLTO"):
        net = port_net(io, name)
        if net and net.driver.cell and net.driver.cell.type in ("IOLOGIC", "SIOLOGIC"):
            return net.driver.cell
    net = port_net(io, "O")
    if net:
        for user in net.users:
            if user.cell.type in ("IOLOGIC", "SIOLOGIC"):
                return user.cell
    return None


# pack first
ctx.pack()

counts = {group[0]: 0 for group in GROUPS}
failures = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    pad = port_net(cell, "B")
    pin = pad.name if pad else name
    for group, pattern, modes, clock in GROUPS:
        if not re.match(pattern, pin):
            continue
        counts[group] += 1
        logic = io_logic(cell)
        if logic is None:
            failures.append(f"{pin}: no I/O logic cell")
            continue
        params = {}
        for key, value in logic.params:
            params[key] = str(value)
        for key, want in modes.items():
            if params.get(key) != want:
                failures.append(f"{pin}: {key} is {params.get(key)}, expected {want}")
        clock_net = port_net(logic, "CLK")
        clock_name = clock_net.name if clock_net else ""
        if re.search(r"\bclk_mem(_shifted)?\b", clock_name.replace("$", " ")) is None \
                or ("shifted" in clock_name) != ("shifted" in clock):
            failures.append(f"{pin}: I/O logic clocked by {clock_name or 'nothing'}")

for group, pattern, modes, clock in GROUPS:
    registers = ", ".join(f"{key} {value}" for key, value in modes.items())
    print(f"iologic: {group}: {counts[group]} of {EXPECTED[group]} pins, {registers}, {clock}")
    if counts[group] != EXPECTED[group]:
        failures.append(f"{group}: {counts[group]} pins found, expected {EXPECTED[group]}")

for failure in failures:
    print(f"iologic: FAIL {failure}")
if failures:
    raise RuntimeError(f"{len(failures)} SDRAM pins without their I/O registers")
print(f"iologic: PASS, {sum(counts.values())} SDRAM pins with every register in the I/O cell")
