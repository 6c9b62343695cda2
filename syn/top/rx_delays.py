# Routed delays of the RGMII receive pins into their capture cells
import sys

DATA = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]
CLOCK = "rgmii_rxc"


# The pybind11 map iterators of nextpnr 0.11 work only with next().
def entries(container):
    iterator = iter(container)
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


def pairs(container):
    return [(entry.first, entry.second) if hasattr(entry, "first") else (entry[0], entry[1])
            for entry in entries(container)]


def delay_ps(pip):
    value = ctx.getPipDelay(pip).maxDelay
    return value() if callable(value) else value


# Sum the pip delays back from the sink wire. nextpnr keeps the global
# network's spine and branch wires without their pips and gives them no delay,
# so the clock walk ends at the branch wire and stops there.
def walk(net, wire):
    bound = {str(wire_bound): pip_map for wire_bound, pip_map in pairs(net.wires)}
    total = 0
    hops = 0
    while str(wire) in bound:
        pip = bound[str(wire)].pip
        if pip is None or str(pip) in ("", "None"):
            return total, hops, str(wire)
        total += delay_ps(pip)
        hops += 1
        wire = ctx.getPipSrcWire(pip)
    return total, hops, None


def user_of(net, cell_types):
    return [user for user in entries(net.users) if user.cell.type in cell_types]


nets = dict(pairs(ctx.nets))
failed = []

# data and control: pad output to the I/O logic input
for pin in DATA:
    net = nets.get(f"{pin}$TRELLIS_IO_IN")
    users = user_of(net, ("SIOLOGIC", "IOLOGIC")) if net else []
    if len(users) != 1:
        failed.append(f"{pin}: no single I/O logic cell on the pad net")
        continue
    user = users[0]
    total, hops, start = walk(net, ctx.getBelPinWire(user.cell.bel, user.port))
    if start is None or hops == 0:
        failed.append(f"{pin}: the route to {user.cell.name}.{user.port} is not complete")
        continue
    print(f"rx-delays: {pin} pad to {user.cell.name}.{user.port} at {user.cell.bel}: {total / 1000:.3f} ns, {hops} pips")

# clock: pad to the global buffer, then the routed end of the global net at each capture cell
net = nets.get(f"{CLOCK}$TRELLIS_IO_IN")
buffers = user_of(net, ("DCCA",)) if net else []
if len(buffers) != 1:
    failed.append(f"{CLOCK}: no single global buffer on the pad net")
else:
    buffer = buffers[0]
    total, hops, start = walk(net, ctx.getBelPinWire(buffer.cell.bel, buffer.port))
    if start is None or hops == 0:
        failed.append(f"{CLOCK}: the route to {buffer.cell.name}.{buffer.port} is not complete")
    print(f"rx-delays: {CLOCK} pad to {buffer.cell.name}.{buffer.port} at {buffer.cell.bel}: "
          f"{total / 1000:.3f} ns, {hops} pips")
    glbnet = nets.get(f"$glbnet${CLOCK}$TRELLIS_IO_IN")
    captures = {user.cell.name: user for user in user_of(glbnet, ("SIOLOGIC", "IOLOGIC"))} if glbnet else {}
    for pin in DATA:
        user = captures.get(f"{pin}$tr_io$IOL")
        if user is None:
            failed.append(f"{pin}: its I/O logic cell is not on the {CLOCK} global net")
            continue
        total, hops, start = walk(glbnet, ctx.getBelPinWire(user.cell.bel, user.port))
        if start is None:
            failed.append(f"{pin}: the {CLOCK} route to {user.cell.name}.{user.port} is not complete")
            continue
        print(f"rx-delays: {CLOCK} branch {start} to {user.cell.name}.{user.port}: {total / 1000:.3f} ns, "
              f"{hops} pips, nextpnr net delay {ctx.getNetinfoRouteDelay(glbnet, user) / 1000:.3f} ns")

for message in failed:
    print(f"rx-delays: FAIL {message}")
print(f"rx-delays: {0 if failed else 1} passed, {1 if failed else 0} failed")
sys.stdout.flush()
if failed:
    sys.exit(1)
