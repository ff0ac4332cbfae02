#!/usr/bin/env python3
"""Lane register spread"""
import argparse
import json
import re
import sys

GROUPS = ["first_next", "first_current", "second_next", "second_current", "row_low_data"]


def site(cell):
    match = re.match(r"X(\d+)/Y(\d+)", cell["attributes"].get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def flip_flop(name, cell):
    # the placement summary of flow/preroute.py keeps no cell type
    return cell.get("type", "TRELLIS_FF" if "TRELLIS_FF" in name else "") == "TRELLIS_FF"


def box(points):
    # 10th to 90th percentile, so that one stray cell does not set the box
    if not points:
        raise SystemExit("register_spread: no placed cell in a group")
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    low, high = len(points) // 10, len(points) * 9 // 10
    return xs[low], xs[high], ys[low], ys[high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed netlist written by nextpnr")
    parser.add_argument("--lanes", type=int, default=10)
    args = parser.parse_args()

    # read the placed cells
    modules = json.load(open(args.design))["modules"]
    cells = next(iter(modules.values()))["cells"]

    # collect each lane's registers and first engine
    print("| Lane | " + " | ".join(GROUPS) + " | first engine |")
    print("|---" * (len(GROUPS) + 2) + "|")
    for lane in range(args.lanes):
        prefix = "core.g_lane[%d].lane." % lane
        columns = []
        for group in GROUPS:
            points = [site(c) for n, c in cells.items()
                      if n.startswith(prefix + group) and flip_flop(n, c)]
            columns.append(box([p for p in points if p]))
        engine = [site(c) for n, c in cells.items() if n.startswith(prefix + "first_engine")]
        columns.append(box([p for p in engine if p]))
        text = ["x %d-%d, y %d-%d" % c for c in columns]
        print("| %d | %s |" % (lane, " | ".join(text)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
