# RGMII receive window from the routed design
import json
import os
import re
import sys

# nextpnr runs this file without its folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pybind_maps import entries, pairs  # noqa: E402

DATA = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]
CLOCK = "rgmii_rxc"

# figures of the board, the PHY and the delay cell, in ns
PHY_VALID = 1.2
BOARD_SKEW = 0.1
TAP = 0.025

# Drivers of the global lines that nextpnr binds without their pip: the branch of a
# tile from its tap, the tap column from the spine row, the spine from the quadrant clock.
LINE = re.compile(r"^(?:[LRG]_)?(HPBX|VPTX|HPRX)(\d\d)00$")
DRIVERS = {
    "HPBX": lambda index: re.compile(rf"^[LR]_HPBX{index}00$"),
    "VPTX": lambda index: re.compile(rf"^G_VPTX{index}00$"),
    "HPRX": lambda index: re.compile(rf"^G_[UL][LR]PCLK{int(index)}$"),
}


def delay_ps(pip):
    value = ctx.getPipDelay(pip).maxDelay
    return value() if callable(value) else value


def location(pip):
    place = ctx.getPipLocation(pip)
    return place.x, place.y


def basename(wire):
    return str(wire).split("/")[-1]


# The global router binds the spine and branch wires of every tile it uses, but the
# pip that drives a tile's copy of a line is left out. Join such a wire to the nearest
# bound driver of its line, in the same row for a branch.
def join(net_wires, wire):
    match = LINE.match(basename(wire))
    if not match:
        return None
    kind, index = match.groups()
    pattern = DRIVERS[kind](index)
    x, y = (int(number) for number in re.match(r"X(\d+)/Y(\d+)/", str(wire)).groups())
    candidates = []
    for name, (bound_wire, pip) in net_wires.items():
        if pip is None or not pattern.match(basename(bound_wire)):
            continue
        pip_x, pip_y = location(pip)
        if kind == "HPBX" and pip_y != y:
            continue
        candidates.append((abs(pip_x - x) + abs(pip_y - y), name, bound_wire))
    return min(candidates)[2] if candidates else None


def hop(pip):
    return f"{basename(ctx.getPipSrcWire(pip))}>{basename(ctx.getPipDstWire(pip))}"


# Sum the pip delays back from a sink wire to the net's source, joining the global lines.
def walk(net, wire):
    net_wires = {str(bound): (bound, pip_map.pip) for bound, pip_map in pairs(net.wires)}
    for name in list(net_wires):
        pip = net_wires[name][1]
        if pip is None or str(pip) in ("", "None"):
            net_wires[name] = (net_wires[name][0], None)
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port) if net.driver.cell else None
    total = 0
    pips = []
    joins = []
    while str(wire) != str(source):
        if len(pips) + len(joins) > 100:
            return None, pips, joins
        entry = net_wires.get(str(wire))
        pip = entry[1] if entry else None
        if pip is None:
            driver = join(net_wires, wire)
            if driver is None:
                return None, pips, joins
            joins.append(f"{wire} from {driver}")
            wire = driver
            continue
        total += delay_ps(pip)
        pips.append(pip)
        wire = ctx.getPipSrcWire(pip)
    return total, pips, joins


def user_of(net, cell_types):
    return [user for user in entries(net.users) if user.cell.type in cell_types]


def parameter(cell, name):
    for key, value in pairs(cell.params):
        if str(key) == name:
            text = value.as_string() if hasattr(value, "as_string") else str(value)
            return int(text, 2) if set(text) <= {"0", "1"} else int(text)
    return None


# setup and hold of the IDDRX1F data input in the Trellis timing database, in ns
def iddr_setup_hold():
    path = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                        "ECP5", "timing", f"speed_{os.environ.get('SPEED', '8')}", "cells.json")
    for entry in json.load(open(path)).get("IOLOGIC:MODE=IDDRX1F", []):
        if entry.get("type") == "SetupHold" and entry.get("pin") == "DI":
            return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000, path
    raise KeyError(f"no IDDRX1F setup and hold of DI in {path}")


nets = dict(pairs(ctx.nets))
failed = []
data_delay = {}
clock_delay = {}
built_taps = {}

# data and control: pad to the I/O logic input, the delay itself not counted
for pin in DATA:
    net = nets.get(f"{pin}$TRELLIS_IO_IN")
    users = user_of(net, ("SIOLOGIC", "IOLOGIC")) if net else []
    if len(users) != 1:
        failed.append(f"{pin}: no single I/O logic cell on the pad net")
        continue
    user = users[0]
    total, pips, joins = walk(net, ctx.getBelPinWire(user.cell.bel, user.port))
    if total is None or not pips or joins:
        failed.append(f"{pin}: the route to {user.cell.name}.{user.port} is not complete")
        continue
    data_delay[pin] = total / 1000
    built_taps[pin] = parameter(user.cell, "DELAY.DEL_VALUE")
    print(f"rx-delays: {pin} pad to {user.cell.name}.{user.port} at {user.cell.bel}: {total / 1000:.3f} ns, "
          f"{len(pips)} pips, {built_taps[pin]} delay taps built")

# clock: pad to the global buffer, then the global network to each capture cell
net = nets.get(f"{CLOCK}$TRELLIS_IO_IN")
buffers = user_of(net, ("DCCA",)) if net else []
glbnet = nets.get(f"$glbnet${CLOCK}$TRELLIS_IO_IN")
if len(buffers) != 1 or glbnet is None:
    failed.append(f"{CLOCK}: no single global buffer on the pad net")
else:
    buffer = buffers[0]
    pad_total, pad_pips, pad_joins = walk(net, ctx.getBelPinWire(buffer.cell.bel, buffer.port))
    if pad_total is None or not pad_pips or pad_joins:
        failed.append(f"{CLOCK}: the route to {buffer.cell.name}.{buffer.port} is not complete")
    else:
        print(f"rx-delays: {CLOCK} pad to {buffer.cell.name}.{buffer.port} at {buffer.cell.bel}: "
              f"{pad_total / 1000:.3f} ns, {len(pad_pips)} pips")
        captures = {user.cell.name: user for user in user_of(glbnet, ("SIOLOGIC", "IOLOGIC"))}
        for pin in DATA:
            user = captures.get(f"{pin}$tr_io$IOL")
            if user is None:
                failed.append(f"{pin}: its I/O logic cell is not on the {CLOCK} global net")
                continue
            total, pips, joins = walk(glbnet, ctx.getBelPinWire(user.cell.bel, user.port))
            if total is None:
                failed.append(f"{pin}: the {CLOCK} route to {user.cell.name}.{user.port} is not complete")
                continue
            clock_delay[pin] = (pad_total + total) / 1000
            route = ", ".join(hop(pip) for pip in reversed(pips))
            print(f"rx-delays: {CLOCK} global buffer to {user.cell.name}.{user.port}: {total / 1000:.3f} ns, "
                  f"{len(pips)} pips ({route}), {len(joins)} lines joined ({'; '.join(joins)}), "
                  f"nextpnr net delay {ctx.getNetinfoRouteDelay(glbnet, user) / 1000:.3f} ns")

# window at each capture cell
try:
    setup, hold, database = iddr_setup_hold()
    print(f"rx-delays: IDDRX1F setup {setup:.3f} ns, hold {hold:.3f} ns, from {database}")
except (OSError, ValueError, KeyError) as error:
    failed.append(f"IDDRX1F setup and hold: {error}")
    setup = hold = None

if setup is not None and len(clock_delay) == len(DATA) and len(data_delay) == len(DATA):
    skews = [clock_delay[pin] - data_delay[pin] for pin in DATA]
    taps = round((max(skews) + min(skews)) / 2 / TAP)
    valid = PHY_VALID - BOARD_SKEW
    setup_margin = min(valid - setup + skew - taps * TAP for skew in skews)
    hold_margin = min(valid - hold - skew + taps * TAP for skew in skews)
    print(f"rx-delays: window: clock {min(clock_delay.values()):.3f} to {max(clock_delay.values()):.3f} ns, "
          f"data {min(data_delay.values()):.3f} to {max(data_delay.values()):.3f} ns, {taps} taps of "
          f"{TAP * 1000:.0f} ps ({taps * TAP:.3f} ns), setup margin {setup_margin:.3f} ns, "
          f"hold margin {hold_margin:.3f} ns")
    for pin in DATA:
        if built_taps.get(pin) != taps:
            failed.append(f"{pin}: {built_taps.get(pin)} delay taps built, {taps} derived")
    if setup_margin <= 0 or hold_margin <= 0:
        failed.append(f"no margin left: setup {setup_margin:.3f} ns, hold {hold_margin:.3f} ns")
elif not failed:
    failed.append("the window needs every clock and data delay")

for message in failed:
    print(f"rx-delays: FAIL {message}")
print(f"rx-delays: {0 if failed else 1} passed, {1 if failed else 0} failed")
sys.stdout.flush()
if failed:
    sys.exit(1)
