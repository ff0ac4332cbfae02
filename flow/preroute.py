# Pixel clock route of the reference build, run by nextpnr before routing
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

lock_file = os.environ.get("ME_SHELL_LOCK", "")
if lock_file:
    lock = json.load(open(lock_file))
    bound = 0
    for net_name, routing in lock["pixel_clock_routes"].items():
        if net_name not in ctx.nets:
            raise RuntimeError("shell lock: net %s is not in this design" % net_name)
        net = ctx.nets[net_name]
        fields = routing.split(";")
        for wire, pip, _ in zip(fields[0::3], fields[1::3], fields[2::3]):
            if pip:
                ctx.bindPip(pip, net, STRENGTH_LOCKED)
            else:
                ctx.bindWire(wire, net, STRENGTH_LOCKED)
            bound += 1
    print("preroute: %d wires and pips of the pixel clock locked" % bound)
