# Dump the packed netlist for the reset check
import json
import os
import re
import sys

# nextpnr runs this file without its folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pybind_maps import pairs  # noqa: E402


DIRECTIONS = {"PortType.PORT_IN": "in", "PortType.PORT_OUT": "out", "PortType.PORT_INOUT": "inout"}

# keep every name of a net, since the packer keeps only one
aliases = {}
for alias, net in pairs(ctx.net_aliases):
    if alias != net:
        aliases.setdefault(net, []).append(alias)

# pack a synthesized netlist, leave a routed one as it is
types = {cell.type for _, cell in pairs(ctx.cells)}
placed = any(cell.bel is not None for _, cell in pairs(ctx.cells))
if "TRELLIS_COMB" not in types and not placed:
    ctx.pack()

# write every cell with its connected ports, leaving out block RAM contents
cells = {}
for name, cell in pairs(ctx.cells):
    ports = {}
    for port_name, port in pairs(cell.ports):
        if port.net is not None:
            ports[port_name] = [port.net.name, DIRECTIONS.get(str(port.type), str(port.type))]
    params = {key: str(value).strip() for key, value in pairs(cell.params) if not key.startswith("INITVAL_")}
    cells[name] = {"type": cell.type, "ports": ports, "params": params}

    # keep the RTL line of the cell, not that of the Yosys cell library
    source = str(dict(pairs(cell.attrs)).get("src", "")).split("|")[0]
    line = re.match(r"(.+?):(\d+)", os.path.basename(source))
    if line and "/share/yosys/" not in source:
        cells[name]["src"] = f"{line.group(1)}:{line.group(2)}"

dump = {"stage": "placed" if placed else "packed", "cells": cells, "aliases": aliases}
with open(os.environ.get("RESETS_OUT", "reset_netlist.json"), "w") as out:
    json.dump(dump, out)
print(f"reset-dump: {len(cells)} cells of the {dump['stage']} netlist")
