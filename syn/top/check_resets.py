#!/usr/bin/env python3
"""Check reset-derived data on the packed netlist."""
import argparse
import json
import re
import sys
from collections import defaultdict

CONSTANTS = {"$PACKER_GND_NET": 0, "$PACKER_VCC_NET": 1}
LUT_INPUTS = ("A", "B", "C", "D")
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "CLKI", "CLKFB", "ECLK", "SCLK"}
CLOCK_CELLS = {"DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DQSBUFM", "DDRDLLA", "OSCG"}
GENERATED = re.compile(r"\$|_(TRELLIS_[A-Z0-9]+|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D|DPR16X4)(_|$)")
REFUSED = {"block ram": "block RAM port", "lutram write": "LUT RAM write port", "io register": "I/O register",
           "multiplier": "registered multiplier", "clock": "clock pin"}
KINDS = {"TRELLIS_COMB": "LUT", "IOLOGIC": "I/O register", "SIOLOGIC": "I/O register"}
SOURCES_SHOWN = 8
SINKS_SHOWN = 3

failed = []


def stop(message):
    print(message)
    sys.exit(1)


def clean(name):
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name.replace("$glbnet$", ""))


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def lut_table(value):
    # nextpnr writes INITVAL as a binary string, a routed netlist may give an integer
    if re.fullmatch(r"[01]+", value):
        return int(value[-16:], 2)
    return int(value) & 0xFFFF


def lut_output(table, inputs):
    """Output of a LUT4 for inputs of 0, 1 or None (unknown)."""
    seen = set()
    for index in range(16):
        if all(value is None or ((index >> bit) & 1) == value for bit, value in enumerate(inputs)):
            seen.add((table >> index) & 1)
    return seen.pop() if len(seen) == 1 else None


class Flop:
    def __init__(self, name, cell):
        params = cell["params"]
        ports = cell["ports"]
        self.name = name
        self.clock = ports.get("CLK", [None])[0]
        self.lsr = ports.get("LSR", [None])[0]
        self.lsr_invert = params.get("LSRMUX", "LSR") == "INV"
        self.asynchronous = params.get("SRMODE", "LSR_OVER_CE") == "ASYNC"
        self.reset_value = 1 if params.get("REGSET", "RESET") == "SET" else 0
        self.preload = params.get("LSRMODE", "LSR") == "PRLD"
        self.ce_mode = params.get("CEMUX", "1")
        self.ce = ports.get("CE", [None])[0]
        select = params.get("SD")
        if select is None:
            select = "1" if "DI" in ports else "0"
        self.data_pin = "DI" if select == "1" else "M"
        self.data = ports.get(self.data_pin, [None])[0]
        self.m = ports.get("M", [None])[0]
        self.q = ports.get("Q", [None])[0]
        unknown = [f"{key} {params[key]}" for key, allowed in
                   (("SRMODE", ("ASYNC", "LSR_OVER_CE")), ("CEMUX", ("1", "0", "CE", "INV")),
                    ("LSRMUX", ("LSR", "INV")), ("REGSET", ("SET", "RESET")), ("SD", ("0", "1")),
                    ("LSRMODE", ("LSR", "PRLD")))
                   if key in params and params[key] not in allowed]
        self.unreadable = ", ".join(unknown)

    def has_reset(self):
        return self.lsr is not None and self.lsr not in CONSTANTS

    def is_plain(self):
        if self.lsr is None:
            return True
        return self.lsr in CONSTANTS and CONSTANTS[self.lsr] ^ int(self.lsr_invert) == 0


class Netlist:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.aliases = aliases
        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in cells.items():
            for port, (net, direction) in cell["ports"].items():
                if direction == "out":
                    self.driver[net] = (name, port)
                else:
                    self.users[net].append((name, port))
        self.flops = {name: Flop(name, cell) for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}

    def net(self, cell, port):
        entry = self.cells[cell]["ports"].get(port)
        return entry[0] if entry else None

    def mode(self, cell):
        return self.cells[cell]["params"].get("MODE", "LOGIC")

    def is_lut(self, cell):
        return self.cells[cell]["type"] == "TRELLIS_COMB" and self.mode(cell) == "LOGIC"

    def depends(self, cell, port):
        table = lut_table(self.cells[cell]["params"].get("INITVAL", "0"))
        bit = 1 << LUT_INPUTS.index(port)
        return any(((table >> index) & 1) != ((table >> (index ^ bit)) & 1) for index in range(16))

    def live_inputs(self, cell):
        return [(pin, self.net(cell, pin)) for pin in LUT_INPUTS
                if self.net(cell, pin) not in (None, *CONSTANTS) and self.depends(cell, pin)]

    def root_of(self, net):
        """The net behind any buffers and inverters, and whether it is inverted."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.is_lut(driver[0]):
                break
            live = self.live_inputs(driver[0])
            if len(live) != 1:
                break
            table = lut_table(self.cells[driver[0]]["params"].get("INITVAL", "0"))
            outputs = []
            for value in (0, 1):
                inputs = [value if pin == live[0][0] else CONSTANTS.get(self.net(driver[0], pin))
                          for pin in LUT_INPUTS]
                outputs.append(lut_output(table, inputs))
            if outputs not in ([0, 1], [1, 0]):
                break
            inverted ^= outputs == [1, 0]
            net = live[0][1]
        return net, inverted

    def readable(self, net):
        """The best RTL name of a net, or None when Yosys generated all of them."""
        if net is None:
            return None
        names = [clean(net)] + self.aliases.get(clean(net), []) + self.aliases.get(net, [])
        names = [name for name in names if not GENERATED.search(name)]
        if not names:
            return None
        driver = self.driver.get(net)
        owner = driver[0] if driver else ""
        return min(names, key=lambda name: (not owner.startswith(bus_of(name)), len(name)))

    def label(self, cell):
        """Register or cell name for the report, with its RTL line."""
        flop = self.flops.get(cell)
        if flop is None:
            kind = KINDS.get(self.cells[cell]["type"], self.cells[cell]["type"])
            prefix = GENERATED.split(cell)[0]
            name = f"{prefix} {kind}" if prefix else kind
        else:
            name = re.sub(r"_TRELLIS_FF(_[A-Z]+)?(_\d+)?$", "", cell)
            if GENERATED.search(name):
                name = self.readable(flop.q) or "unnamed"
            name = bus_of(name)
        source = self.cells[cell].get("src")
        return f"{name} ({source})" if source else name

    def reset_name(self, net, inverted, members=()):
        """RTL name of a reset, or the cell that drives it and some flops that it resets."""
        name = self.readable(net)
        if name is None:
            # a LUT takes its generated name from a neighbour, which would mislead here
            driver = self.driver.get(net)
            if driver is None:
                name = f"undriven {net}"
            elif driver[0] in self.flops:
                name = f"output of {self.label(driver[0])}"
            else:
                name = f"{KINDS.get(self.cells[driver[0]]['type'], self.cells[driver[0]]['type'])} output"
            labels = list(dict.fromkeys(self.label(flop.name) for flop in members))
            named = [label for label in labels if not label.startswith("unnamed")] or labels
            if named:
                more = f" and {len(named) - 2} more" if len(named) > 2 else ""
                name += f", resetting {', '.join(named[:2])}{more}"
        return f"{'~' if inverted else ''}{name}"

    def input_kind(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return "clock" if port == "CLK" else "flop"
        if kind == "TRELLIS_COMB":
            if port == "WCK":
                return "clock"
            if self.mode(cell) == "DPRAM" and (port == "WRE" or port.startswith(("WD", "WAD"))):
                return "lutram write"
            return "through"
        if kind == "TRELLIS_RAMW":
            return "through"
        if kind == "DP16KD":
            return "clock" if port in CLOCK_PINS else "block ram"
        if kind == "MULT18X18D":
            if port in CLOCK_PINS:
                return "clock"
            registered = any(self.net(cell, pin) for pin in ("CLK0", "CLK1", "CLK2", "CLK3"))
            return "multiplier" if registered else "through"
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "clock" if port in CLOCK_PINS else "io register"
        if kind == "TRELLIS_IO":
            return "pad"
        if kind in CLOCK_CELLS:
            return "clock"
        return "unknown"

    def through_outputs(self, cell, port):
        outputs = [net for name, (net, direction) in self.cells[cell]["ports"].items() if direction == "out"]
        if self.is_lut(cell) and port in LUT_INPUTS and not self.depends(cell, port):
            return []
        return outputs

    def forward(self, start):
        """Nets reached from start through logic, and the clocked inputs at their ends."""
        cone = {start}
        sinks = []
        pending = [start]
        while pending:
            net = pending.pop()
            for cell, port in self.users[net]:
                kind = self.input_kind(cell, port)
                if kind == "through":
                    for output in self.through_outputs(cell, port):
                        if output not in cone:
                            cone.add(output)
                            pending.append(output)
                elif kind != "pad":
                    sinks.append((cell, port, net, kind))
        return cone, sinks


class Values:
    """Ternary values of the nets in a cone, with one net fixed and the rest unknown."""

    def __init__(self, netlist, cone, fixed, value):
        self.netlist = netlist
        self.cone = cone
        self.known = {fixed: value}
        self.open = set()

    def of(self, net):
        if net is None:
            return None
        if net in CONSTANTS:
            return CONSTANTS[net]
        if net in self.known:
            return self.known[net]
        if net not in self.cone or net in self.open:
            return None
        self.open.add(net)
        result = self.evaluate(net)
        self.open.discard(net)
        self.known[net] = result
        return result

    def evaluate(self, net):
        # only a plain LUT output is evaluated, every other cell output is unknown
        driver = self.netlist.driver.get(net)
        if driver is None or not self.netlist.is_lut(driver[0]) or driver[1] != "F":
            return None
        cell = driver[0]
        table = lut_table(self.netlist.cells[cell]["params"].get("INITVAL", "0"))
        return lut_output(table, [self.of(self.netlist.net(cell, pin)) for pin in LUT_INPUTS])


def lsr_active(flop, values):
    if flop.lsr is None:
        return 0
    value = values.of(flop.lsr)
    return None if value is None else value ^ int(flop.lsr_invert)


def next_state(flop, values):
    """'reset' when the next state is forced to a constant, 'held' when it only holds, else 'free'."""
    active = lsr_active(flop, values)
    if active == 1:
        if flop.preload and values.of(flop.m) is None:
            return "free"
        return "reset"
    if flop.ce_mode == "1" or flop.ce is None:
        enable = 1
    elif flop.ce_mode == "0":
        enable = 0
    else:
        enable = values.of(flop.ce)
        if enable is not None and flop.ce_mode == "INV":
            enable ^= 1
    data = values.of(flop.data)
    if enable == 0:
        normal = "held"
    elif enable == 1 and data is not None:
        normal = data
    else:
        normal = "free"
    if active == 0:
        return "reset" if normal in (0, 1) else normal
    # with the reset pin unknown, both branches must give the reset value
    if normal == flop.reset_value:
        return "reset"
    return "held" if normal == "held" else "free"


class Checker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.accepted = defaultdict(int)
        self.classes = {}
        self.clocked = {}

    def clocked_reset(self, flop, visiting=frozenset()):
        """True when the flop's reset pin changes only on edges of its own clock."""
        if flop.name in self.clocked:
            return self.clocked[flop.name]
        if flop.name in visiting:
            return False
        visiting = visiting | {flop.name}
        result = True
        pending = [flop.lsr]
        seen = set()
        while pending and result:
            net = pending.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                result = False
            elif self.netlist.is_lut(driver[0]):
                pending.extend(net for _, net in self.netlist.live_inputs(driver[0]))
            else:
                source = self.netlist.flops.get(driver[0])
                result = source is not None and driver[1] == "Q" and source.clock == flop.clock \
                    and not source.unreadable \
                    and (not (source.asynchronous and source.has_reset()) or self.clocked_reset(source, visiting))
        self.clocked[flop.name] = result
        return result

    def reset_of(self, flop):
        return self.root_reset(flop.lsr, flop.lsr_invert)

    def root_reset(self, lsr, lsr_invert):
        net, inverted = self.netlist.root_of(lsr)
        return net, inverted ^ lsr_invert

    def reset_class(self, lsr, lsr_invert):
        """The reset behind a pin, with copies of one reset register taken as the same reset."""
        net, inverted = self.root_reset(lsr, lsr_invert)
        if net not in self.classes:
            self.classes[net] = (net,)
            driver = self.netlist.driver.get(net)
            copy = self.netlist.flops.get(driver[0]) if driver and driver[1] == "Q" else None
            # A register that its own reset clears and that loads a constant otherwise is a copy of
            # that reset, released on the same edge as every other copy on the same clock.
            if copy is not None and copy.asynchronous and copy.has_reset() and copy.data in CONSTANTS \
                    and (copy.ce_mode == "1" or copy.ce is None) and not copy.unreadable:
                parent = self.reset_class(copy.lsr, copy.lsr_invert)
                self.classes[net] = ("copy", copy.clock, CONSTANTS[copy.data], copy.reset_value, parent)
        return self.classes[net], inverted

    def reset_by_source(self, source, lsr, lsr_invert):
        """True when the reset pin is on the source's reset, or on the source output active in reset."""
        if lsr is None or lsr in CONSTANTS:
            return False
        if self.reset_class(lsr, lsr_invert) == self.reset_class(source.lsr, source.lsr_invert):
            return True
        net, inverted = self.root_reset(lsr, lsr_invert)
        return net == source.q and source.reset_value ^ int(inverted) == 1

    def synchronizer(self, flop, port, net, source):
        """Why the flop is not the first of two plain flops fed by the source alone, or None."""
        if net != source.q:
            return "logic on the path"
        if not flop.is_plain():
            return "the flop has its own reset"
        if port != flop.data_pin:
            return f"reaches {port}, not the data input"
        users = self.netlist.users.get(flop.q, [])
        if not users:
            return "the flop drives nothing"
        for cell, user_port in users:
            second = self.netlist.flops.get(cell)
            if second is None or user_port != second.data_pin or not second.is_plain() \
                    or second.clock != flop.clock:
                return f"its output reaches {self.netlist.label(cell)} {user_port}, not a second plain flop"
        return None

    def judge_flop(self, source, cell, port, net, values):
        flop = self.netlist.flops[cell]
        if flop.unreadable:
            return ("unreadable flop", flop.unreadable)
        if port == "LSR" and flop.asynchronous:
            self.accepted["asynchronous reset"] += 1
            return None
        if self.reset_by_source(source, flop.lsr, flop.lsr_invert):
            self.accepted["same reset"] += 1
            return None
        problem = self.synchronizer(flop, port, net, source)
        if problem is None:
            self.accepted["two plain flops"] += 1
            return None
        if flop.clock != source.clock:
            return ("another domain", f"{clean(flop.clock or 'no clock')}, {problem}")
        state = next_state(flop, values)
        if state == "reset":
            self.accepted["forced next state"] += 1
            return None
        if state == "held":
            return ("next state held", "enable forced off")
        reset = self.netlist.reset_name(*self.reset_of(flop)) if flop.has_reset() else "none"
        return ("not reset by the source", f"its reset {reset}")

    def judge(self, source, cell, port, net, kind, values):
        if kind == "flop":
            return self.judge_flop(source, cell, port, net, values)
        entry = self.netlist.cells[cell]
        params = entry["params"]
        if kind == "unknown":
            return ("unknown cell type", entry["type"])

        # the reset pins of block RAM output registers and of I/O registers
        reset_pin = port.startswith("RST") if kind == "block ram" else port == "LSR"
        mode = params.get("RESETMODE") if kind == "block ram" else params.get("SRMODE")
        if kind in ("block ram", "io register") and reset_pin and mode == "ASYNC":
            self.accepted["asynchronous reset"] += 1
            return None
        if kind == "io register" and \
                self.reset_by_source(source, self.netlist.net(cell, "LSR"), params.get("LSRMUX", "LSR") == "INV"):
            self.accepted["same reset"] += 1
            return None
        return (REFUSED[kind], port)


def count_text(counts):
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def report_group(netlist, checker, name, members, shown):
    """Check the flops of one reset and print the group, True when every input is accepted."""
    refused = defaultdict(lambda: defaultdict(list))
    inputs = 0
    for source in members:
        if source.unreadable:
            refused[netlist.label(source.name)][("-", "-", "unreadable flop")].append(source.unreadable)
            continue
        cone, sinks = netlist.forward(source.q) if source.q else (set(), [])
        values = Values(netlist, cone, source.q, source.reset_value)
        inputs += len(sinks)
        for cell, port, net, kind in sinks:
            verdict = checker.judge(source, cell, port, net, kind, values)
            if verdict is not None:
                reason, detail = verdict
                refused[netlist.label(source.name)][(netlist.label(cell), port, reason)].append(detail)

    domains = sorted({clean(flop.clock or "no clock") for flop in members})
    title = f"{name} ({', '.join(domains)})"
    if not refused:
        print(f"resets: ok {title}: {len(members)} flops, {inputs} inputs reached")
        return True

    reasons = defaultdict(int)
    for sinks in refused.values():
        for (_, _, reason), details in sinks.items():
            reasons[reason] += len(details)
    total = sum(reasons.values())
    message = f"{title}: {len(members)} flops, {total} of {inputs} inputs refused ({count_text(reasons)})"
    failed.append(message)
    print(f"resets: FAIL {message}")

    # largest sources first, each with its largest sinks
    ordered = sorted(refused.items(), key=lambda item: (-sum(map(len, item[1].values())), item[0]))
    for source, sinks in ordered[:shown]:
        count = sum(map(len, sinks.values()))
        print(f"resets:   {source}: {count} inputs of {len(sinks)} sink buses")
        largest = sorted(sinks.items(), key=lambda item: (-len(item[1]), item[0]))
        for (sink, port, reason), details in largest[:SINKS_SHOWN if shown else None]:
            print(f"resets:     -> {sink} {port}, {len(details)} inputs: {reason}, {details[0]}")
        if shown and len(largest) > SINKS_SHOWN:
            print(f"resets:     and {len(largest) - SINKS_SHOWN} more sink buses")
    if shown and len(ordered) > shown:
        print(f"resets:   and {len(ordered) - shown} more sources")
    return False


def main():
    parser = argparse.ArgumentParser(description="Check reset-derived data on the packed netlist.")
    parser.add_argument("dump", help="netlist written by reset_dump.py")
    parser.add_argument("--all", action="store_true", help="list every refused input, not only examples")
    arguments = parser.parse_args()

    # read the dump
    try:
        dump = json.load(open(arguments.dump))
    except (OSError, ValueError) as error:
        stop(f"resets: FAIL cannot read {arguments.dump}: {error}")
    if not isinstance(dump, dict) or not isinstance(dump.get("cells"), dict) or not dump["cells"]:
        stop(f"resets: FAIL {arguments.dump} is not a netlist dump")
    netlist = Netlist(dump["cells"], dump.get("aliases", {}))
    checker = Checker(netlist)

    # Asynchronously reset flops, grouped by the reset behind their buffers and inverters. A reset
    # pin driven only by registers of the flop's own clock changes on that clock's edges, so the
    # flop acts as one with a synchronous reset and is not a source.
    cleared = [flop for flop in netlist.flops.values() if flop.asynchronous and flop.has_reset()]
    sources = [flop for flop in cleared if not checker.clocked_reset(flop)]
    if not sources:
        stop("resets: FAIL no asynchronously set or cleared flop in the netlist")
    print(f"resets: {len(cleared) - len(sources)} flops with an asynchronous reset pin driven on their own clock's "
          "edges, taken as synchronously reset")
    groups = defaultdict(list)
    for flop in sources:
        groups[checker.reset_class(flop.lsr, flop.lsr_invert)].append(flop)
    print(f"resets: {len(sources)} asynchronously set or cleared flops on {len(groups)} resets "
          f"of the {dump.get('stage', 'unknown')} netlist")

    titled = []
    for members in groups.values():
        members.sort(key=lambda flop: flop.name)
        roots = sorted({checker.reset_of(flop) for flop in members})
        name = netlist.reset_name(*roots[0], members)
        if len(roots) > 1:
            name += f", as {len(roots)} copies"
        titled.append((name, members))

    passed = 0
    for name, members in sorted(titled, key=lambda item: item[0].lstrip("~")):
        if report_group(netlist, checker, name, members, None if arguments.all else SOURCES_SHOWN):
            passed += 1

    print(f"resets: accepted inputs: {count_text(checker.accepted) or 'none'}")
    print(f"resets: {passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, TypeError, ValueError, IndexError) as error:
        stop(f"resets: FAIL malformed dump: {error!r}")
