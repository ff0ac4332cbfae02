# Placement copy, pixel clock route and shell lock count, run by nextpnr before routing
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
    with open(lock_file) as f:
        lock = json.load(f)

    # Bind the reference's pixel clock route, pad to global buffer, at locked strength. router1
    # leaves an arc alone when its wires are bound already, and it never rips up a wire held
    # above STRENGTH_STRONG, so every build gets the same route and the same capture window.
    for name, routing in sorted(lock.get("pixel_clock_routes", {}).items()):
        net = ctx.nets[name]
        fields = routing.split(";")
        steps = list(zip(fields[0::3], fields[1::3]))
        sources = [wire for wire, pip in steps if pip == ""]
        driver = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
        if sources != [driver]:
            raise RuntimeError("preroute: the locked route of %s starts at %s, its driver is on %s"
                               % (name, ",".join(sources), driver))
        # a plain loop, because the bindings' user iterator is not iterable inside a comprehension
        sinks = []
        for user in net.users:
            sinks.append(str(ctx.getBelPinWire(user.cell.bel, user.port)))
        missing = [sink for sink in sinks if sink not in dict(steps)]
        if missing:
            raise RuntimeError("preroute: the locked route of %s misses its sink %s" % (name, ", ".join(missing)))
        wires = dict(steps)
        broken = [pip for wire, pip in steps if pip and (str(ctx.getPipDstWire(pip)) != wire
                                                         or str(ctx.getPipSrcWire(pip)) not in wires)]
        if broken:
            raise RuntimeError("preroute: the locked route of %s is broken at %s" % (name, ", ".join(broken)))
        taken = [wire for wire, _ in steps if not ctx.checkWireAvail(wire)]
        taken += [pip for _, pip in steps if pip and not ctx.checkPipAvail(pip)]
        if taken:
            raise RuntimeError("preroute: the locked route of %s is taken at %s" % (name, ", ".join(taken)))
        ctx.bindWire(driver, net, STRENGTH_LOCKED)
        for wire, pip in steps:
            if pip:
                ctx.bindPip(pip, net, STRENGTH_LOCKED)
        print("preroute: route of %s locked, %d pips from %s to %s"
              % (name, len(steps) - 1, driver, ", ".join(sinks)))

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
