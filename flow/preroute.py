# Pixel clock route of the reference build, run by nextpnr before routing
import json
import os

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
