# Placement copy and shell lock count, run by nextpnr before routing
import json
import os

# keep the placement, so a picture of it exists even when routing does not finish
placement_file = os.environ.get("ME_PLACEMENT_OUT", "")
if placement_file:
    placed = {}
    for name, cell in ctx.cells:
        if cell.bel is not None:
            loc = ctx.getBelLocation(cell.bel)
            placed[name] = {"attributes": {"NEXTPNR_BEL": "X%d/Y%d/%d" % (loc.x, loc.y, loc.z)}}
    with open(placement_file, "w") as f:
        json.dump({"modules": {"top": {"cells": placed}}}, f)
    print("preroute: placement of %d cells written to %s" % (len(placed), placement_file))

# The pixel clock route is not locked: a route bound at locked strength is one that router1 can
# never rip up, and flow/video_taps.py checks every build's own route against the capture window.
lock_file = os.environ.get("ME_SHELL_LOCK", "")
if lock_file:
    # A slice that holds a locked cell and an unlocked one can forbid the LUT input permutation
    # that a locked shell net needs (see flow/floorplan.py); the floorplan keeps them apart, and
    # this counts what the placer did.
    FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
    by_slice = {}
    for name, cell in ctx.cells:
        if cell.type not in FABRIC or cell.bel is None or str(cell.bel) == "":
            continue
        fields = str(cell.bel).split("/")
        by_slice.setdefault((fields[0], fields[1], fields[2].split(".")[0]), []).append(
            (name, cell.belStrength == STRENGTH_LOCKED))
    mixed = [key for key, held in by_slice.items() if any(l for _, l in held) and not all(l for _, l in held)]
    for key in sorted(mixed)[:10]:
        print("preroute: slice %s holds locked and unlocked cells: %s"
              % ("/".join(key), ", ".join("%s%s" % (n, " (locked)" if l else "") for n, l in by_slice[key])))
    print("preroute: %d slices hold a locked cell, %d of them also an unlocked one"
          % (sum(1 for held in by_slice.values() if any(l for _, l in held)), len(mixed)))
