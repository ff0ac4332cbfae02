# Shell regions, core region and pad registers, run by nextpnr before placement
import json
import os

# regions on the 127 x 96 grid of the LFE5U-85F, inclusive corners
REGIONS = {
    "shell_top":    (1, 1, 125, 9),
    "shell_bottom": (1, 86, 125, 94),
    "shell_left":   (1, 10, 10, 85),
    "shell_right":  (116, 10, 125, 85),
    "core":         (11, 10, 115, 85),
}

# shell instances by name prefix and side; any other shell name goes to the top strip
SIDES = [
    ("shell.video", "shell_bottom"),
    ("shell.g_luma", "shell_bottom"),
    ("shell.g_bank[0].", "shell_top"),
    ("shell.g_bank[1].", "shell_left"),
    ("shell.mac", "shell_left"),
    ("shell.g_bank[2].", "shell_right"),
]
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

use_regions = os.environ.get("ME_SHELL_REGIONS", "1") == "1"
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# wanted region of each fabric cell
wanted = {}
for name, cell in ctx.cells:
    if not use_regions or cell.type not in FABRIC or cell.bel is not None and str(cell.bel) != "":
        continue
    if name.startswith("shell."):
        wanted[name] = next((r for prefix, r in SIDES if name.startswith(prefix)), "shell_top")
    elif name.startswith("core.") and os.environ.get("ME_CORE_REGION", "0") == "1":
        wanted[name] = "core"

# Join cells that the packer keeps in one slice or chain (carry, LUT into its flip-flop, RAM write
# port), because a group split over two regions has no legal site. Carry chains and distributed RAMs
# stay free, because the heap placer found no legal site for them inside a region even when every
# cell of the group was in it.
parent = {}
chained = set()


def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


SOURCES = ("FCO", "F", "OFX", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")
SINKS = ("FCI", "DI", "WD", "WAD0", "WAD1", "WAD2", "WAD3")
for _, net in ctx.nets:
    driver = net.driver
    if driver is None or driver.cell is None or str(driver.port) not in SOURCES:
        continue
    if driver.cell.type not in FABRIC:
        continue
    for user in net.users:
        if user.cell is not None and user.cell.type in FABRIC and str(user.port) in SINKS:
            if str(driver.port) != "F":
                chained.add(driver.cell.name)
            a, b = root(driver.cell.name), root(user.cell.name)
            if a != b:
                parent[a] = b

# the packer's cells of one distributed RAM share the name of the memory before the '$'
for name, cell in ctx.cells:
    if cell.type in FABRIC and ("$DPRAM_" in name or "$RAMW_" in name):
        memory = name.split("$")[0] + "$RAM"
        chained.add(name)
        a, b = root(name), root(memory)
        if a != b:
            parent[a] = b

members = {}
for name, cell in ctx.cells:
    if cell.type in FABRIC:
        members.setdefault(root(name), []).append(name)
for name in chained:
    members[root(name)].append(None)

# Find every fabric flip-flop that drives one pad alone, with the LUT that
# feeds it. Since the SRAM pin registers moved into the I/O cells only the MDIO
# enable and the LED register are left, and a short route keeps their pad timing even.
pad_registers = []
pads_left_free = []
held = set()
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    try:
        site = str(cell.attrs["BEL"])
    except KeyError:
        continue
    pad = tuple(int(field[1:]) for field in site.split("/")[:2])
    pin = cell.ports["B"].net.name if cell.ports["B"].net is not None else name
    for port in ("I", "T"):
        net = cell.ports[port].net
        if net is None or net.driver is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if driver.type != "TRELLIS_FF" or str(net.driver.port) != "Q" or len(list(net.users)) != 1:
            continue
        group = members[root(driver.name)]
        luts = [other for other in group if other is not None and ctx.cells[other].type == "TRELLIS_COMB"]
        if len(group) > 2 or len(luts) != len(group) - 1 or any(other in held for other in group):
            pads_left_free.append(pin)
            continue
        pad_registers.append((pin, pad, driver.name, luts[0] if luts else None))
        held.update(group)

# Lock the shell on the sites of the reference build. nextpnr 0.11 takes a locked cell only together
# with every other cell of its packer cluster: the heap placer stops in dict::at() on an unlocked
# member of a locked root, and the static placer binds a locked member a second time when it
# legalises an unlocked root (arch.h:585, relptr.h:56). So every cluster that holds a shell cell is
# locked whole, including the carry cells that the packer adds and the core flip-flops that shell
# LUTs feed. Their names differ between variants, so the lock finds them by their cluster links.
def net_of(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def follow(key):
    tokens = key.split(" ")
    steps = []
    while len(tokens) > 1 and ("<" in tokens[-1] or ">" in tokens[-1]):
        steps.insert(0, tokens.pop())
    name = " ".join(tokens)
    if name not in ctx.cells:
        raise RuntimeError("shell lock: cell %s is not in this design" % name)
    cell = ctx.cells[name]
    for step in steps:
        outward = ">" in step
        here, there = step.split(">" if outward else "<")
        net = net_of(cell, here)
        if net is None:
            raise RuntimeError("shell lock: %s has no net on %s" % (key, here))
        found = []
        if outward:
            for user in net.users:
                if user.cell is not None and str(user.port) == there:
                    found.append(user.cell)
        elif net.driver.cell is not None and str(net.driver.port) == there:
            found.append(net.driver.cell)
        if len(found) != 1:
            raise RuntimeError("shell lock: %s leads to %d cells at %s" % (key, len(found), step))
        cell = found[0]
    return cell.name


# find the cell of every lock entry
lock_file = os.environ.get("ME_SHELL_LOCK", "")
lock = json.load(open(lock_file)) if lock_file else {}
targets = {}
for name in lock.get("sites", {}):
    if name not in ctx.cells:
        raise RuntimeError("shell lock: cell %s is not in this design" % name)
    targets[name] = lock["sites"][name]
for key, bel in lock.get("members", {}).items():
    name = follow(key)
    if targets.get(name, bel) != bel:
        raise RuntimeError("shell lock: %s is %s, which the lock puts at %s and at %s" % (key, name, targets[name], bel))
    targets[name] = bel

# A cluster member that the reference did not have is a flip-flop paired with a locked LUT; it takes
# the flip-flop of that LUT's slot. Anything else is an error, because a half-locked cluster crashes.
paired = 0
for name in list(targets):
    if ctx.cells[name].type not in FABRIC:
        continue
    for other in members[root(name)]:
        if other is None or other in targets:
            continue
        net = net_of(ctx.cells[other], "DI")
        driver = net.driver if net is not None else None
        if driver is None or driver.cell is None or driver.cell.name not in targets or str(driver.port) != "F":
            raise RuntimeError("shell lock: %s shares a cluster with locked %s but has no site in the lock" % (other, name))
        targets[other] = targets[driver.cell.name].replace(".K", ".FF")
        paired += 1

# bind, or check the cells that pins and the packer have placed already
already = 0
for name, bel in sorted(targets.items()):
    cell = ctx.cells[name]
    try:
        fixed = str(cell.attrs["BEL"])
    except KeyError:
        fixed = ""
    if not fixed and cell.bel is not None and str(cell.bel) != "":
        fixed = str(cell.bel)
    if fixed:
        if fixed != bel:
            raise RuntimeError("shell lock: cell %s is at %s here and at %s in the lock" % (name, fixed, bel))
        already += 1
        continue
    ctx.bindBel(bel, cell, STRENGTH_LOCKED)
# Keep every unlocked fabric cell out of the slices that the lock fills. nextpnr 0.11.1 takes a
# slice's LUT input permutation rule from the last LUT bound in it (Arch::bindBel): a core carry
# or distributed RAM cell beside a locked shell LUT would forbid permutation pips that the
# reference may have routed a shell net through, and router1 never rips up a locked wire. With
# the core out of these slices each shell slice holds what it held in the reference, or less.
if lock_file:
    filled = set()
    for bel in targets.values():
        fields = bel.split("/")
        if len(fields) == 3 and fields[2].startswith("SLICE"):
            filled.add((fields[0], fields[1], fields[2].split(".")[0]))
    # the corner tile X0/Y0 holds no fabric site, so the region starts empty
    ctx.createRectangularRegion("open", 0, 0, 0, 0)
    open_bels = 0
    for bel in ctx.getBels():
        if ctx.getBelType(bel) not in FABRIC:
            continue
        fields = str(bel).split("/")
        if (fields[0], fields[1], fields[2].split(".")[0]) in filled:
            continue
        ctx.addBelToRegion("open", bel)
        open_bels += 1
    kept_out = 0
    for name, cell in ctx.cells:
        if cell.type in FABRIC and name not in targets and (cell.bel is None or str(cell.bel) == ""):
            ctx.constrainCellToRegion(name, "open")
            kept_out += 1
    print("floorplan: %d unlocked fabric cells kept out of the %d slices that locked cells fill (%d fabric sites left)"
          % (kept_out, len(filled), open_bels))
    print("floorplan: %d cells locked from %s (%d shell cells, %d other members of their clusters, "
          "%d flip-flops paired with a locked LUT), %d of them already placed by their constraints"
          % (len(targets), lock_file, len(lock["sites"]), len(lock["members"]), paired, already))

# A group takes the region of its flip-flops, because their names come from the RTL while
# synthesis names a LUT after any net it touches (the OR of the video input's reset copies is
# named after the reset controller). A group without flip-flops goes by its LUT names.
group_region = {}
for key, names in members.items():
    cells = [name for name in names if name is not None]
    if len(cells) != len(names) or any(name in held for name in cells):
        continue
    flip_flops = {wanted.get(name) for name in cells if ctx.cells[name].type == "TRELLIS_FF"}
    regions = flip_flops or {wanted.get(name) for name in cells}
    if len(regions) == 1:
        group_region[key] = regions.pop()

counts = {name: 0 for name in REGIONS}
split = 0
for name, cell in ctx.cells:
    if cell.type not in FABRIC or name in held or cell.bel is not None and str(cell.bel) != "":
        continue
    region = group_region.get(root(name))
    if region is None:
        split += name in wanted
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

print("floorplan: %d cells left free, in a carry chain, a distributed RAM or a slice that spans regions" % split)
print("floorplan: " + ", ".join("%s %d" % item for item in counts.items()))

# Place each pad register, and its LUT, in the free slice nearest its pad. The
# static placer ignores regions until legalisation and then searches for a
# small region at random, so the sites are bound here instead. A pin's two
# registers share a slice where nextpnr finds them compatible.
slices = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_FF", "TRELLIS_COMB"):
        continue
    location = ctx.getBelLocation(bel)
    tile_slice, slot = str(bel).split("/")[2].split(".")
    slices.setdefault((location.x, location.y, tile_slice), {})[slot] = bel


def bind_slot(register, lut, slots, n):
    pairs = [(register, slots["FF%d" % n])] + ([(lut, slots["K%d" % n])] if lut else [])
    if not all(ctx.checkBelAvail(bel) for _, bel in pairs):
        return False
    for cell_name, bel in pairs:
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_LOCKED)
    if all(ctx.isBelLocationValid(bel, False) for _, bel in pairs):
        return True
    for _, bel in pairs:
        ctx.unbindBel(bel)
    return False


# Bind the pins in name order, so that both variants put the shell's pad
# registers on the same sites.
distances = []
by_pin = {}
kept = 0
for pin, (pad_x, pad_y), register, lut in sorted(pad_registers, key=lambda entry: (entry[0], entry[2])):
    if register in targets:
        kept += 1
        continue

    def distance(key):
        return abs(key[0] - pad_x) + abs(key[1] - pad_y)

    nearest = sorted((key for key in slices if distance(key) <= 16), key=lambda key: (distance(key), key))
    placed = next((key for key in nearest if bind_slot(register, lut, slices[key], 0)
                   or bind_slot(register, lut, slices[key], 1)), None)
    if placed is None:
        raise RuntimeError("floorplan: no free slice within 16 tiles for pad register %s of %s" % (register, pin))
    distances.append(distance(placed))
    bus = pin.split("[")[0]
    by_pin[bus] = by_pin.get(bus, 0) + 1

if kept:
    print("floorplan: %d pad registers (%d cells with their LUTs) kept on their locked sites" % (kept, len(held)))
if distances:
    print("floorplan: %d pad registers placed next to their pads, %d to %d tiles away: %s"
          % (len(distances), min(distances), max(distances), ", ".join("%s %d" % item for item in sorted(by_pin.items()))))
if pads_left_free:
    print("floorplan: pad registers left to the placer, in a carry chain, a distributed RAM or a slice with other logic: "
          + " ".join(pads_left_free))
