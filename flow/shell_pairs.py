#!/usr/bin/env python3
"""LUT and flip-flop pairs of the shell as the reference packed them

nextpnr 0.11.1 packs a LUT with a flip-flop that its output drives on DI. When the output drives
several flip-flops, the packer takes the first in its list of the net's users, whose order depends
on the whole design, so the two variants pair a shell LUT with different flip-flops although the
shell netlist is the same. The locked flip-flop then sits in another slice than the LUT it is
packed with, and its DI has no route (variant B: shell.video.pixel[5] at X9/Y90).

This script rewrites a synthesized netlist before packing: for every shell LUT or carry output
that drives flip-flops on DI, the flip-flop that the lock puts in the LUT's own slot keeps DI and
every other one takes the same net on M, the slice's bypass input, which is how the packer
connects a flip-flop it does not pair. So the packer finds exactly the pairs of the reference.
When the lock's slot holds no flip-flop of that output, the reference left the LUT unpaired and
every flip-flop takes M. The logic is unchanged.

The packer's constant drivers ($PACKER_VCC and $PACKER_GND) pair the same way with the first
flip-flop that takes the constant on DI, so a shell flip-flop with a constant on DI takes it on M
(variant B paired $PACKER_VCC with shell.mac.tx_frames.answer_fresh at 6a61f08).
"""
import argparse
import json
import sys


def slot_of(site):
    """X/Y/SLICEx.Kn -> X/Y/SLICEx.FFn"""
    return site.replace(".K", ".FF") if ".K" in site else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lock")
    parser.add_argument("netlist", help="JSON written by Yosys")
    parser.add_argument("out")
    args = parser.parse_args()
    lock = json.load(open(args.lock))
    design = json.load(open(args.netlist))
    # the top module; Yosys writes the library's helper modules too
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("shell_pairs: %d top modules in %s" % (len(tops), args.netlist))
    cells = tops[0]["cells"]

    at_site = {}
    for key, site in list(lock["sites"].items()) + list(lock["members"].items()):
        at_site[site] = key

    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "output":
                    drivers[bit] = (name, cell["type"], port)
                else:
                    users.setdefault(bit, []).append((name, cell["type"], port))

    kept = moved = unchanged = 0
    for bit, (name, kind, port) in sorted(drivers.items()):
        if not name.startswith("shell."):
            continue
        if kind == "LUT4" and port == "Z":
            packed = name
        elif kind == "CCU2C" and port in ("S0", "S1"):
            packed = "%s$CCU2_COMB%s" % (name, port[1])
        else:
            continue
        flops = sorted(user for user, user_kind, user_port in users.get(bit, [])
                       if user_kind == "TRELLIS_FF" and user_port == "DI")
        if not flops:
            continue
        site = lock["sites"].get(packed)
        if site is None:
            sys.exit("shell_pairs: %s is not in the lock %s" % (packed, args.lock))
        partner = at_site.get(slot_of(site))
        if partner == packed + " F>DI":
            # the reference paired it with a flip-flop outside the shell; keep the first one
            keep = flops[0]
        elif partner in flops:
            keep = partner
        else:
            keep = None
        if len(flops) == 1 and keep == flops[0]:
            unchanged += 1
            continue
        for flop in flops:
            if flop == keep:
                kept += 1
                continue
            cell = cells[flop]
            cell["connections"]["M"] = cell["connections"].pop("DI")
            cell["port_directions"].pop("DI", None)
            cell["port_directions"]["M"] = "input"
            moved += 1
    # shell flip-flops with a constant on DI
    constant = 0
    for name in sorted(lock["sites"]):
        cell = cells.get(name)
        if cell is None or cell["type"] != "TRELLIS_FF":
            continue
        bits = cell["connections"].get("DI", [])
        if bits and not isinstance(bits[0], int):
            cell["connections"]["M"] = cell["connections"].pop("DI")
            cell["port_directions"].pop("DI", None)
            cell["port_directions"]["M"] = "input"
            constant += 1

    json.dump(design, open(args.out, "w"))
    print("shell_pairs: %d shell LUT outputs pair as in the lock with no change, %d flip-flops keep DI beside "
          "others moved, %d flip-flops moved to M, %d with a constant moved to M, written to %s"
          % (unchanged, kept, moved, constant, args.out))


if __name__ == "__main__":
    main()
