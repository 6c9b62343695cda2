# Floorplan regions, run by nextpnr-ecp5 before placement
import json
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import unit_of  # noqa: E402

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCKS = ("DP16KD", "MULT18X18D")

# A unit may fill this share of the logic sites of its own region. The
# static placer spreads logic to 70% and does not converge when a region is
# denser than that, so the regions overlap and share what is left.
FILL = 0.6
BLOCK_MARGIN = 1.1

# Overlapping regions together may fill this much of their logic and all of
# their block sites. The limits date from a design at 75% of the device.
GROUP_FILL = 0.8

# These units are drawn in the placement picture but placed freely
FLOATING = {"control"}

# These regions are sized and checked but not applied. With the lane regions
# the static placer of nextpnr 0.11.1 does not converge (its COMB overlap
# stays at 14% to 19% against the 10% at which it stops), and with the
# scheduler and read table regions its strict legaliser had not finished
# after 9 minutes. With the trace band and the host region together, lane
# nets crowd the band and router2 diverged on three of four seeds. Their
# cells are placed freely. The host region is applied: without it the host
# port lands far from the RGMII pins.
NOT_APPLIED = {"lane0", "lane1", "link", "scheduler", "read_table", "trace"}

# FLOORPLAN_FREE names the units to leave free instead, for trial runs
if "FLOORPLAN_FREE" in os.environ:
    NOT_APPLIED = {unit for unit in os.environ["FLOORPLAN_FREE"].split(",") if unit}

# SDRAM command pins start at Y11 and the data pins end at Y86 on the right edge
MEMORY_ROWS = (12, 86)

# RGMII pins span X60 to X80 on the top edge
HOST_COLUMNS = (60, 80)

# block RAM row across the middle of the device, for the target store
TARGET_ROW = 46

# The event segmenter needs multipliers, and the nearest row above the link
# pins (Y86 to Y92 on the left edge) is Y58.
LINK_TOP = 58


def log(text):
    print(f"floorplan: {text}")


# count the sites of each tile
sites = defaultdict(Counter)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in LOGIC or kind in BLOCKS:
        location = ctx.getBelLocation(bel)
        sites[(location.x, location.y)][kind] += 1
logic_tiles = [tile for tile, count in sites.items() if count["TRELLIS_COMB"]]
LEFT = min(x for x, _ in logic_tiles)
RIGHT = max(x for x, _ in logic_tiles)
TOP = min(y for _, y in logic_tiles)
BOTTOM = max(y for _, y in logic_tiles)
log(f"logic from X{LEFT}/Y{TOP} to X{RIGHT}/Y{BOTTOM}")

# count what each unit needs
demand = defaultdict(Counter)
members = defaultdict(list)
free = Counter()
units = {}
added = []
for name, cell in ctx.cells:
    if cell.type not in LOGIC and cell.type not in BLOCKS:
        continue
    source = str(cell.attrs["src"]) if "src" in cell.attrs else ""
    units[name] = unit_of(name, source)
    if name.startswith("$nextpnr"):
        added.append(cell)


# The packer adds carry cells of its own to feed chains in and out. Each
# takes the unit of the chain it joins, found through the nets around it.
# Constant and other wide nets are skipped because they join every unit.
def neighbours(cell):
    found = []
    for _, port in cell.ports:
        if port.net is None or len(port.net.users) > 64:
            continue
        if port.net.driver.cell is not None:
            found.append(port.net.driver.cell)
        for user in port.net.users:
            found.append(user.cell)
    return found


for cell in added:
    votes = Counter()
    for first in neighbours(cell):
        if first.name.startswith("$nextpnr"):
            for second in neighbours(first):
                votes[units.get(second.name)] += 1
        else:
            votes[units.get(first.name)] += 1
    votes.pop(None, None)
    units[cell.name] = votes.most_common(1)[0][0] if votes else None


# A carry chain is placed as one piece, so every cell of a chain takes the
# unit that most of its cells have. Chains are followed through FCI and FCO.
chain_of = {}
chains = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or name in chain_of:
        continue
    members_found, queue = [], [cell]
    chain_of[name] = len(chains)
    while queue:
        current = queue.pop()
        members_found.append(current.name)
        for port_name, port in current.ports:
            if port_name not in ("FCI", "FCO") or port.net is None:
                continue
            linked = []
            if port.net.driver.cell is not None:
                linked.append(port.net.driver.cell)
            for user in port.net.users:
                linked.append(user.cell)
            for other in linked:
                if other.type == "TRELLIS_COMB" and other.name not in chain_of:
                    chain_of[other.name] = len(chains)
                    queue.append(other)
    chains.append(members_found)
for chain in chains:
    if len(chain) < 2:
        continue
    votes = Counter(units.get(name) for name in chain)
    votes.pop(None, None)
    owner = votes.most_common(1)[0][0] if votes else None
    for name in chain:
        units[name] = owner

for name, cell in ctx.cells:
    if name not in units:
        continue
    unit = units[name]
    if unit is None or unit in FLOATING:
        free[cell.type] += 1
        continue
    demand[unit][cell.type] += 1
    members[unit].append(name)
if "lane0" not in demand or "lane1" not in demand:
    raise RuntimeError("floorplan: no lane cells found, the unit names do not match the netlist")


def capacity(box):
    x0, y0, x1, y1 = box
    total = Counter()
    for (x, y), count in sites.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            total.update(count)
    return total


def need(kind, count):
    return count / FILL if kind in LOGIC else count * BLOCK_MARGIN


def shortfall(units, box):
    have = capacity(box)
    wanted = Counter()
    for unit in units:
        for kind, count in demand[unit].items():
            wanted[kind] += need(kind, count)
    return [kind for kind, count in wanted.items() if count > have[kind]]


def grow(units, box, sides):
    """Widen box one column or row at a time, taking the sides in turn, until the units fit."""
    x0, y0, x1, y1 = box
    turn = 0
    while shortfall(units, (x0, y0, x1, y1)):
        moved = False
        for step in range(len(sides)):
            side = sides[(turn + step) % len(sides)]
            if side == "left" and x0 > LEFT:
                x0 -= 1
            elif side == "right" and x1 < RIGHT:
                x1 += 1
            elif side == "up" and y0 > TOP:
                y0 -= 1
            elif side == "down" and y1 < BOTTOM:
                y1 += 1
            else:
                continue
            moved = True
            turn += step + 1
            break
        if not moved:
            raise RuntimeError(f"floorplan: {'+'.join(units)} does not fit, short of "
                               f"{shortfall(units, (x0, y0, x1, y1))}")
    for unit in units:
        regions[unit] = (x0, y0, x1, y1)
    return (x0, y0, x1, y1)


# Size the regions from the right edge inwards. The SDRAM controller and
# bridge sit by the bank 2 and 3 pins, the lanes take the two sides of the
# device and the units they share go between them.
regions = {}
right = RIGHT
if "memory" in demand:
    right = grow(["memory"], (RIGHT, MEMORY_ROWS[0], RIGHT, MEMORY_ROWS[1]), ["left"])[0] - 1
lane1 = grow(["lane1"], (right, TOP, right, BOTTOM), ["left"])
lane0 = grow(["lane0"], (LEFT, TOP, LEFT, BOTTOM), ["right"])
middle = ((lane0[2] + lane1[0]) // 2, (lane0[2] + lane1[0] + 1) // 2)

# host port under the bank 0 and 1 pins, scheduler and read table below it
top = TOP
if "host" in demand:
    top = grow(["host"], (HOST_COLUMNS[0], TOP, HOST_COLUMNS[1], TOP), ["down", "left", "right"])[3] + 1
shared = [unit for unit in ("scheduler", "read_table") if unit in demand]
if shared:
    grow(shared, (middle[0], top, middle[1], BOTTOM), ["left", "right"])

# target store and trace capture span both lanes to reach the block RAM rows under them
if "target_store" in demand:
    grow(["target_store"], (lane0[0], TARGET_ROW, lane1[2], TARGET_ROW), ["up", "down"])
if "trace" in demand:
    grow(["trace"], (lane0[0], BOTTOM, lane1[2], BOTTOM), ["up"])

# link receiver and event segmenter by the bank 6 pins, bottom left, down from the multiplier row
if "link" in demand:
    grow(["link"], (LEFT, LINK_TOP, LEFT, BOTTOM), ["right"])


# Check each region together with every region that overlaps it. This is
# needed for the placement to succeed, not enough for it.
def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


errors = []
for unit, box in sorted(regions.items()):
    group = [other for other, other_box in regions.items() if overlaps(box, other_box)]
    have = Counter()
    for (x, y), count in sites.items():
        if any(regions[other][0] <= x <= regions[other][2] and regions[other][1] <= y <= regions[other][3]
               for other in group):
            have.update(count)
    for kind in LOGIC + BLOCKS:
        wanted = sum(demand[other][kind] for other in group)
        limit = have[kind] * (GROUP_FILL if kind in LOGIC else 1)
        if wanted > limit:
            errors.append(f"{'+'.join(sorted(group))} need {wanted} {kind}, may use {limit:.0f}")
total = Counter()
for count in sites.values():
    total.update(count)
for kind in LOGIC + BLOCKS:
    used = sum(demand[unit][kind] for unit in demand) + free[kind]
    if used > total[kind]:
        errors.append(f"design needs {used} {kind}, device has {total[kind]}")
if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))

# constrain the cells
report = {"device": [LEFT, TOP, RIGHT, BOTTOM], "regions": {}}
for unit in sorted(regions):
    x0, y0, x1, y1 = regions[unit]
    applied = unit not in NOT_APPLIED
    if applied:
        ctx.createRectangularRegion(unit, x0, y0, x1, y1)
        for name in members[unit]:
            ctx.constrainCellToRegion(name, unit)
    else:
        free.update(demand[unit])
    have = capacity(regions[unit])
    share = {kind: f"{demand[unit][kind]}/{have[kind]}" for kind in LOGIC + BLOCKS if demand[unit][kind]}
    report["regions"][unit] = {"box": [x0, y0, x1, y1], "applied": applied,
                               "demand": dict(demand[unit]), "sites": {k: have[k] for k in LOGIC + BLOCKS}}
    log(f"{unit:13} X{x0}-{x1} Y{y0}-{y1} {'applied' if applied else 'not applied'} "
        + " ".join(f"{k} {v}" for k, v in share.items()))
log("free cells " + " ".join(f"{k} {v}" for k, v in sorted(free.items())))

with open(os.environ.get("FLOORPLAN_OUT", "floorplan.json"), "w") as handle:
    json.dump(report, handle, indent=1)
