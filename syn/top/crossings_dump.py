# Dump routed clock-crossing arcs after routing
import json
import os


def clock_of(cell):
    for name, port in cell.ports:
        if name == "CLK":
            return port.net.name if port.net else None
    return None


def output_net(cell):
    for name, port in cell.ports:
        if name in ("F", "OFX", "Z") and port.net is not None:
            return port.net
    return None


arcs = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.type != "TRELLIS_FF":
        continue
    source_clock = clock_of(driver.cell)

    # direct arcs, then arcs through one LUT
    for user in net.users:
        first = ctx.getNetinfoRouteDelay(net, user)
        if user.cell.type == "TRELLIS_FF":
            sink_clock = clock_of(user.cell)
            if sink_clock != source_clock:
                arcs.append([name, driver.cell.name, source_clock, user.cell.name, sink_clock, first, 0])
        elif user.cell.type == "TRELLIS_COMB":
            through = output_net(user.cell)
            if through is None:
                continue
            for second_user in through.users:
                if second_user.cell.type != "TRELLIS_FF":
                    continue
                sink_clock = clock_of(second_user.cell)
                if sink_clock != source_clock:
                    second = ctx.getNetinfoRouteDelay(through, second_user)
                    arcs.append([name, driver.cell.name, source_clock, second_user.cell.name, sink_clock,
                                 first + second, 1])

with open(os.environ.get("CROSSINGS_OUT", "crossings.json"), "w") as out:
    json.dump(arcs, out)
print(f"crossings: {len(arcs)} arcs written")
