#!/usr/bin/env python3
# Wire length by unit
import argparse
import re
import sys

from congestion import Failure, count, load_module, packed_locator, placed_tiles, read_netlist

MAX_PINS = 500

# lanes and scalers lose their index, store nets keep one or two levels with index, other core nets keep one level
GROUP = re.compile(r"core\.store\.[a-z_]+(\[\d+\])?\.?[a-z_]*"
                   r"|core\.(g_lane|g_scaler)\[\d+\]\.[a-z_]+\.[a-z_]+"
                   r"|core\.[a-z_]+"
                   r"|shell")


def say(text):
    print("wire_by_unit: " + text, file=sys.stderr, flush=True)


def group_of(name):
    found = GROUP.match(name or "")
    if not found:
        return "other"
    if found.group(0).startswith("core.store"):
        return found.group(0)
    return re.sub(r"\[\d+\]", "[]", found.group(0))


def wire_by_group(placed_path, netlist_path):
    # read tiles from the placement and nets from the netlist
    say("reading %s" % placed_path)
    try:
        tiles = placed_tiles(load_module(placed_path))
    except (AttributeError, TypeError) as error:
        raise Failure("%s is not a placement: %s" % (placed_path, error))
    if not tiles:
        raise Failure("no placed cell in %s" % placed_path)
    say("reading %s" % netlist_path)
    try:
        placed, pins, touches, names = read_netlist(load_module(netlist_path), packed_locator(tiles))
    except (AttributeError, TypeError) as error:
        raise Failure("%s is not a netlist: %s" % (netlist_path, error))
    if not placed:
        raise Failure("no cell of %s is placed in %s" % (netlist_path, placed_path))

    # add the half perimeter of every net bit that spans tiles
    wire = {}
    nets = {}
    skipped = 0
    for bit, spanned in touches.items():
        if len(spanned) < 2:
            continue
        if pins[bit] > MAX_PINS:
            skipped += 1
            continue
        xs = [x for x, _ in spanned]
        ys = [y for _, y in spanned]
        group = group_of(names.get(bit))
        wire[group] = wire.get(group, 0) + max(xs) - min(xs) + max(ys) - min(ys)
        nets[group] = nets.get(group, 0) + 1
    if not nets:
        raise Failure("no net of %s spans two placed tiles in %s" % (netlist_path, placed_path))
    say("%d cells placed, %d nets added, %d skipped over %d pins, wire %d"
        % (len(placed), sum(nets.values()), skipped, MAX_PINS, sum(wire.values())))
    return wire, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before_placed", help="placement summary of the first run")
    parser.add_argument("before_netlist", help="netlist of the first run before packing")
    parser.add_argument("after_placed", help="placement summary of the second run")
    parser.add_argument("after_netlist", help="netlist of the second run before packing")
    parser.add_argument("--rows", type=count(1), help="show only the groups of largest growth")
    args = parser.parse_args()

    before, before_nets = wire_by_group(args.before_placed, args.before_netlist)
    after, after_nets = wire_by_group(args.after_placed, args.after_netlist)

    # list the groups by growth, then by name
    groups = sorted(set(before) | set(after), key=lambda group: (before.get(group, 0) - after.get(group, 0), group))
    print("| Group | Wire before | Nets before | Wire after | Nets after | Change |")
    print("|---|---:|---:|---:|---:|---:|")
    for group in groups[:args.rows]:
        old, new = before.get(group, 0), after.get(group, 0)
        print("| %s | %d | %d | %d | %d | %+d |"
              % (group, old, before_nets.get(group, 0), new, after_nets.get(group, 0), new - old))

    # add every group to the total, shown or not
    old, new = sum(before.values()), sum(after.values())
    print("| Total | %d | %d | %d | %d | %+d |"
          % (old, sum(before_nets.values()), new, sum(after_nets.values()), new - old), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(str(error))
        sys.exit(1)
