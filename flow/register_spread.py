#!/usr/bin/env python3
"""Lane register spread"""
import argparse
import re
import sys

from congestion import Failure, cell_tile, load_module

GROUPS = ["first_next", "first_current", "second_next", "second_current", "row_low_data"]
LANE = re.compile(r"core\.g_lane\[(\d+)\]\.lane\.(.+)")


def flip_flop(name, cell):
    # the placement summary of flow/preroute.py keeps no cell type
    return cell.get("type", "TRELLIS_FF" if "TRELLIS_FF" in name else "") == "TRELLIS_FF"


def group_of(rest, name, cell):
    if rest.startswith("first_engine"):
        return "first engine"
    return next((g for g in GROUPS if rest.startswith(g) and flip_flop(name, cell)), None)


def box(points, lane, group):
    # 10th to 90th percentile, so that one stray cell does not set the box
    if not points:
        raise Failure("lane %d has no placed cell in %s" % (lane, group))
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    low, high = len(points) // 10, len(points) - 1 - len(points) // 10
    return xs[low], xs[high], ys[low], ys[high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed netlist written by nextpnr")
    parser.add_argument("--lanes", type=int, default=10)
    args = parser.parse_args()

    # sort the placed lane cells into their groups
    points = {}
    cells = load_module(args.design).get("cells")
    if not isinstance(cells, dict):
        raise Failure("%s has no cell list in its top module" % args.design)
    for name, cell in cells.items():
        found = LANE.match(name)
        if not found:
            continue
        if not isinstance(cell, dict):
            raise Failure("cell %s is not an object" % name)
        group = group_of(found.group(2), name, cell)
        tile = cell_tile(name, cell) if group else None
        if tile:
            points.setdefault((int(found.group(1)), group), []).append(tile)

    # print each lane's boxes
    columns = GROUPS + ["first engine"]
    print("| Lane | " + " | ".join(columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for lane in range(args.lanes):
        text = ["x %d-%d, y %d-%d" % box(points.get((lane, group), []), lane, group) for group in columns]
        print("| %d | %s |" % (lane, " | ".join(text)), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("register_spread: %s" % error, flush=True)
        sys.exit(1)
