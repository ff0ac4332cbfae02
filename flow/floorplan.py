# Shell regions and core region, run by nextpnr before placement
import os

# regions on the 127 x 96 grid of the LFE5U-85F, inclusive corners
REGIONS = {
    "shell_top":    (1, 1, 125, 9),
    "shell_bottom": (1, 86, 125, 94),
    "shell_left":   (1, 10, 10, 85),
    "shell_right":  (116, 10, 125, 85),
    "core":         (11, 10, 115, 85),
}

# shell instances by side; anything else in the shell goes to the side of its pins or the top
SIDES = [
    ("shell.video", "shell_bottom"),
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
if use_regions:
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

regions_of = {}
for name, cell in ctx.cells:
    if cell.type in FABRIC:
        regions_of.setdefault(root(name), set()).add(wanted.get(name))
for name in chained:
    regions_of[root(name)].add(None)

counts = {name: 0 for name in REGIONS}
split = 0
for name, region in wanted.items():
    if regions_of[root(name)] != {region}:
        split += 1
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

print("floorplan: %d cells left free, in a carry chain, a distributed RAM or a slice that spans regions" % split)
print("floorplan: " + ", ".join("%s %d" % item for item in counts.items()))

# shell sites and the pixel clock route of the reference build, when given
lock_file = os.environ.get("ME_SHELL_LOCK", "")
if lock_file:
    import json
    lock = json.load(open(lock_file))
    for name, bel in lock["sites"].items():
        if name not in ctx.cells:
            raise RuntimeError("shell lock: cell %s is not in this design" % name)
        cell = ctx.cells[name]
        # leave pins and PLLs to the site their constraint gives them
        try:
            fixed = str(cell.attrs["BEL"])
        except KeyError:
            fixed = ""
        if fixed:
            if fixed != bel:
                raise RuntimeError("shell lock: cell %s is constrained to %s here and at %s in the lock" % (name, fixed, bel))
            continue
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    print("floorplan: %d shell cells locked from %s" % (len(lock["sites"]), lock_file))
