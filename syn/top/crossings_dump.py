# Dump every routed clock-crossing arc
import json
import os
import re
import sys

# nextpnr runs this file without its folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pybind_maps import entries, pairs  # noqa: E402


# gather cells, ports and parameters
cells = {}
for name, cell in pairs(ctx.cells):
    ports = {}
    for port_name, port in pairs(cell.ports):
        ports[port_name] = (port.net.name if port.net is not None else None, str(port.type))
    params = {key: str(value) for key, value in pairs(cell.params)}
    cells[name] = {"type": cell.type, "ports": ports, "params": params}

nets = {}
user_refs = {}
for name, net in pairs(ctx.nets):
    driver = (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else None
    users = []
    for user in entries(net.users):
        users.append((user.cell.name, user.port))
        user_refs[(user.cell.name, user.port)] = (net, user)
    nets[name] = {"driver": driver, "users": users}

CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "CLKI", "CLKFB", "ECLK", "SCLK"}


def port_net(cell, port):
    entry = cells[cell]["ports"].get(port)
    return entry[0] if entry else None


def number(value):
    # nextpnr writes integer parameters as 32-bit binary strings
    if re.fullmatch(r"[01]{32}", value):
        return int(value, 2)
    return int(value) if value.strip().isdigit() else None


def is_pdp(cell):
    params = cells[cell]["params"]
    return any(number(params.get(key, "18")) == 36 for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))


def ram_port_clock(cell, port):
    # A 36-bit block RAM writes on port A and reads on port B.
    if is_pdp(cell):
        if port.startswith("DO"):
            return port_net(cell, "CLKB")
        if port.startswith(("DI", "ADA", "CEA", "WEA", "CSA", "RSTA", "OCEA")):
            return port_net(cell, "CLKA")
        return port_net(cell, "CLKB")
    side = re.sub(r"\d+$", "", port)[-1]
    return port_net(cell, "CLKA" if side == "A" else "CLKB")


def mult_clock(cell):
    for pin in ("CLK0", "CLK1", "CLK2", "CLK3"):
        if port_net(cell, pin):
            return port_net(cell, pin)
    return None


def classify_input(cell, port):
    """Return ('sink', clock), ('through', kind), ('pad', None) or ('unknown', reason)."""
    kind = cells[cell]["type"]
    params = cells[cell]["params"]
    if port in CLOCK_PINS and kind != "TRELLIS_RAMW":
        return ("clock", port)
    if kind == "TRELLIS_FF":
        return ("sink", port_net(cell, "CLK"))
    if kind == "TRELLIS_COMB":
        mode = params.get("MODE", "LOGIC")
        if mode == "DPRAM" and (port == "WD" or port.startswith("WAD") or port == "WRE"):
            return ("sink", port_net(cell, "WCK"))
        if mode == "CCU2":
            return ("through", "carry")
        if mode == "DPRAM":
            return ("through", "lutram read")
        return ("through", "lut")
    if kind == "TRELLIS_RAMW":
        return ("through", "ramw")
    if kind == "DP16KD":
        return ("sink", ram_port_clock(cell, port))
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return ("sink", port_net(cell, "CLK"))
    if kind == "MULT18X18D":
        clock = mult_clock(cell)
        return ("sink", clock) if clock else ("through", "multiplier")
    if kind == "TRELLIS_IO":
        return ("pad", None)
    if kind in ("EHXPLLL", "DCCA"):
        return ("clock", port)
    return ("unknown", f"cell type {kind}")


def source_of(cell, port):
    """Return (kind, clock) when the output starts a path, else None."""
    kind = cells[cell]["type"]
    params = cells[cell]["params"]
    if kind == "TRELLIS_FF":
        return ("register", port_net(cell, "CLK"))
    if kind == "TRELLIS_COMB":
        # LUT RAM data was written on WCK, whatever reads it
        if params.get("MODE") == "DPRAM" and port == "F":
            return ("ram", port_net(cell, "WCK"))
        return None
    if kind == "DP16KD":
        return ("block ram", ram_port_clock(cell, port))
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("IOLDO", "IOLTO"):
            return None
        return ("io register", port_net(cell, "CLK"))
    if kind == "MULT18X18D":
        clock = mult_clock(cell)
        return ("multiplier", clock) if clock else None
    if kind == "TRELLIS_IO":
        return ("async", None)
    if kind == "EHXPLLL":
        return ("async", None) if port == "LOCK" else None
    if kind == "OSCG":
        return None
    if kind in ("TRELLIS_RAMW", "DCCA"):
        return None
    return ("unknown", None)


def is_through(cell, port):
    kind = cells[cell]["type"]
    if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        return True
    return kind == "MULT18X18D" and mult_clock(cell) is None


def token_of(cell, port):
    source = source_of(cell, port)
    if source is None:
        return None
    kind, clock = source
    if kind == "async":
        return f"async:{cell}.{port}"
    return f"{kind}:{clock}"


def is_clock_net(name):
    users = nets[name]["users"]
    return bool(users) and all(classify_input(cell, port)[0] == "clock" for cell, port in users)


# propagate source tokens through combinational cells
tokens = {}
pending = []
for name, net in nets.items():
    if net["driver"] is None:
        continue
    cell, port = net["driver"]
    token = token_of(cell, port)
    if token is None or (token.startswith("async:") and is_clock_net(name)):
        continue
    tokens[name] = {token}
    pending.append(name)


def through_outputs(cell):
    return [net for port, (net, direction) in cells[cell]["ports"].items()
            if net is not None and direction == "PortType.PORT_OUT" and is_through(cell, port)]


def through_inputs(cell):
    return [(port, net) for port, (net, direction) in cells[cell]["ports"].items()
            if net is not None and direction == "PortType.PORT_IN" and classify_input(cell, port)[0] == "through"]


while pending:
    name = pending.pop()
    for cell, port in nets[name]["users"]:
        if classify_input(cell, port)[0] != "through":
            continue
        for output in through_outputs(cell):
            incoming = set()
            for _, net in through_inputs(cell):
                incoming |= tokens.get(net, set())
            if not incoming <= tokens.get(output, set()):
                tokens.setdefault(output, set()).update(incoming)
                pending.append(output)


def token_clock(token):
    return token.split(":", 1)[1] if not token.startswith("async:") else None


# list the paths from a token's sources to one net
PATH_LIMIT = 64


def paths_to(net, token, depth=0):
    driver = nets[net]["driver"]
    if driver is None or depth > 64:
        return []
    cell, port = driver
    if token_of(cell, port) == token:
        return [[("source", cell, port, net)]]
    result = []
    if is_through(cell, port):
        for in_port, in_net in through_inputs(cell):
            if token not in tokens.get(in_net, set()):
                continue
            for path in paths_to(in_net, token, depth + 1):
                result.append(path + [("cell", cell, in_port, in_net), ("out", cell, port, net)])
                if len(result) >= PATH_LIMIT:
                    return result
    return result


def route_delay(cell, port):
    net, user = user_refs[(cell, port)]
    return ctx.getNetinfoRouteDelay(net, user)


def describe(cell):
    entry = cells[cell]
    mode = entry["params"].get("MODE", "LOGIC") if entry["type"] == "TRELLIS_COMB" else None
    return {"cell": cell, "type": entry["type"], "mode": mode, "init": entry["params"].get("INITVAL"),
            "inputs": [port for port, net in through_inputs(cell) if net not in CONSTANT_NETS]}


arcs = []
unclassified = []
interface_captures = 0
for name, net in nets.items():
    for token in sorted(tokens.get(name, set())):
        for cell, port in net["users"]:
            state, detail = classify_input(cell, port)
            if state in ("through", "pad"):
                continue
            if state == "unknown":
                unclassified.append({"reason": detail, "cell": cell, "port": port, "net": name, "token": token})
                continue
            if state == "clock":
                unclassified.append({"reason": "data reaches a clock pin", "cell": cell, "port": port,
                                     "net": name, "token": token})
                continue
            sink_clock = detail
            if sink_clock is None:
                unclassified.append({"reason": "sink has no clock", "cell": cell, "port": port, "net": name,
                                     "token": token})
                continue
            if not token.startswith("async:") and token_clock(token) == sink_clock:
                continue
            if token.startswith("async:") and cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC"):
                interface_captures += 1
                continue
            found = paths_to(name, token)
            if not found:
                unclassified.append({"reason": "no path back to the source", "cell": cell, "port": port,
                                     "net": name, "token": token})
                continue
            for path in found:
                source = path[0]
                hops = []
                logic = []
                # the nets of the path in order, each ending at the next cell's input pin
                steps = [step for step in path[1:] if step[0] == "cell"]
                for step in steps:
                    hops.append({"net": step[3], "to": step[1], "port": step[2],
                                 "route_ps": route_delay(step[1], step[2])})
                    logic.append(describe(step[1]))
                hops.append({"net": name, "to": cell, "port": port, "route_ps": route_delay(cell, port)})
                kind, source_clock = source_of(source[1], source[2])
                arcs.append({
                    "kind": kind,
                    "source": source[1], "source_type": cells[source[1]]["type"], "source_port": source[2],
                    "source_net": source[3], "source_clock": source_clock,
                    "sink": cell, "sink_type": cells[cell]["type"], "sink_port": port, "sink_clock": sink_clock,
                    "sink_net": port_net(cell, "Q") if cells[cell]["type"] == "TRELLIS_FF" else None,
                    "hops": hops, "logic": logic, "truncated": len(found) >= PATH_LIMIT,
                })

two_clock_rams = []
for name, cell in cells.items():
    if cell["type"] == "DP16KD" and port_net(name, "CLKA") and port_net(name, "CLKB") \
            and port_net(name, "CLKA") != port_net(name, "CLKB"):
        two_clock_rams.append({"cell": name, "write_clock": port_net(name, "CLKA"),
                               "read_clock": port_net(name, "CLKB"), "pdp": is_pdp(name)})

clocks = sorted({cells[c]["ports"][p][0] for c in cells for p in cells[c]["ports"]
                 if p in ("CLK", "WCK", "CLKA", "CLKB") and cells[c]["ports"][p][0]})

dump = {"clocks": clocks, "arcs": arcs, "unclassified": unclassified, "two_clock_rams": two_clock_rams,
        "interface_captures": interface_captures,
        "cell_count": len(cells), "net_count": len(nets)}
with open(os.environ.get("CROSSINGS_OUT", "crossings.json"), "w") as out:
    json.dump(dump, out, indent=0)
print(f"crossings: {len(arcs)} arcs, {len(unclassified)} unclassified, {len(two_clock_rams)} two-clock block RAMs written")
