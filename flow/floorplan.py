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
    ("shell.sram_a", "shell_top"),
    ("shell.sram_b", "shell_left"),
    ("shell.mac", "shell_left"),
    ("shell.sram_c", "shell_right"),
]
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

use_regions = os.environ.get("ME_SHELL_REGIONS", "1") == "1"
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for name, cell in ctx.cells:
    if not use_regions or cell.type not in FABRIC or cell.bel is not None and str(cell.bel) != "":
        continue
    if name.startswith("shell."):
        region = next((r for prefix, r in SIDES if name.startswith(prefix)), "shell_top")
    elif name.startswith("core.") and os.environ.get("ME_CORE_REGION", "0") == "1":
        region = "core"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

print("floorplan: " + ", ".join("%s %d" % item for item in counts.items()))

# shell sites and the pixel clock route of the reference build, when given
lock_file = os.environ.get("ME_SHELL_LOCK", "")
if lock_file:
    import json
    lock = json.load(open(lock_file))
    for name, bel in lock["sites"].items():
        if name not in ctx.cells:
            raise RuntimeError("shell lock: cell %s is not in this design" % name)
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_LOCKED)
    print("floorplan: %d shell cells locked from %s" % (len(lock["sites"]), lock_file))
