#!/usr/bin/env python3
"""Video input delay taps from the routed pixel clock route

Reads a routed design, takes R, the delay of the routed pips from the vid_pclk input buffer to
its global buffer (nextpnr's report does not time that net), and works the capture window of
doc/io_budget.rst, section Video input, for every tap setting. It prints R, the best setting on
each clock edge and the margin of the design's own setting, and fails when the design has no such
route or when the setting misses the window on the edge the shell captures on (falling).
"""
import argparse
import json
import re
import sys
from pathlib import Path

PERIOD = 6.734          # 148.5 MHz
TAP = 0.025             # DELAYG step, assumed (ECP5 data sheet)
TAPS = 128              # 0 to 127
PIXEL_NET = "vid_pclk$TRELLIS_IO_IN"
CAPTURE_EDGE = "falling"    # the falling-edge sample of the luma pins' IDDRX1F
# vid_pclk high time, 40 % to 60 % of the period, assumed (SDI receiver data sheet)
HIGH_SHORT = 0.40 * PERIOD
HIGH_LONG = 0.60 * PERIOD
# data window at the register input, counted from the pin edge, before the taps
DATA_FIRST = 3.7 + 0.10 + 0.97 + 0.20 + 0.32            # latest data, with setup: 5.29
DATA_LAST = PERIOD + 1.0 - 0.10 + 0.92 - 0.20 - 0.26    # earliest next data, with hold: 8.094
# clock at the registers: input buffer, then R, then the primary clock network
CLOCK_EARLY = 0.92 + 1.5
CLOCK_LATE = 0.97 + 2.5


def window(route, edge, cycle):
    """Lowest and highest tap delay d that capture on this edge and cycle allows."""
    # Hold takes the longest high time and setup the shortest, because the falling
    # edge follows the launching rising edge by the high time.
    late, early = (HIGH_LONG, HIGH_SHORT) if edge == "falling" else (0.0, 0.0)
    low = CLOCK_LATE + route + cycle * PERIOD + late - DATA_LAST
    high = CLOCK_EARLY + route + cycle * PERIOD + early - DATA_FIRST
    return low, high


def margin(route, edge, taps):
    d = taps * TAP
    return max(min(d - low, high - d) for low, high in (window(route, edge, m) for m in (0, 1)))


def best(route, edge):
    choice = max(range(TAPS), key=lambda taps: (round(margin(route, edge, taps), 6), -taps))
    return choice, margin(route, edge, choice)


def route_delay(path, trellis):
    """R in ns: delay of the routed pips of the vid_pclk input net, to its farthest wire."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import unit_paths
    design = json.load(open(path))
    nets = {}
    for module in design["modules"].values():
        nets.update(module.get("netnames", {}))
    net = nets.get(PIXEL_NET)
    routing = net.get("attributes", {}).get("ROUTING", "").strip() if net else ""
    if not routing:
        sys.exit("video_taps: FAIL, no routed net %s in %s" % (PIXEL_NET, path))
    route = unit_paths.Route(PIXEL_NET, routing)
    timing = unit_paths.Timing(unit_paths.trellis_root(trellis))
    sources = {source for source in route.uphill.values() if source is not None}
    leaves = [wire for wire in route.uphill if wire not in sources]
    delays = {leaf: route.delay(leaf, timing) for leaf in leaves}
    if not delays or None in delays.values():
        sys.exit("video_taps: FAIL, the route of %s in %s does not lead back to its driver" % (PIXEL_NET, path))
    for leaf, delay in sorted(delays.items()):
        print("video_taps: %s reaches X%d/Y%d/%s after %d pips, %.3f ns"
              % (PIXEL_NET, leaf[0], leaf[1], leaf[2], chain_length(route, leaf), delay / 1000))
    return max(delays.values()) / 1000


def chain_length(route, wire):
    count = 0
    while route.uphill.get(wire) is not None:
        wire = route.uphill[wire]
        count += 1
    return count


def parameter(value):
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} and len(text) > 1 else int(text)


def netlist_taps(path):
    """The DEL_VALUE of the luma delay elements, which must all be the same."""
    design = json.load(open(path))
    values = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            # after packing the delay element is part of the luma pin's I/O cell
            if cell.get("type") == "DELAYG" and "g_luma" in name:
                values[name] = parameter(cell["parameters"]["DEL_VALUE"])
            elif re.fullmatch(r"vid_d\[1\d\]\$tr_io\$IOL", name):
                values[name] = parameter(cell["parameters"]["DELAY.DEL_VALUE"])
    if len(values) != 10 or len(set(values.values())) != 1:
        sys.exit("video_taps: FAIL, expected ten luma DELAYG cells with one setting in %s, found %s"
                 % (path, sorted(set(values.values())) if values else "none"))
    print("video_taps: %d luma delay elements set to %d taps in %s" % (len(values), next(iter(values.values())), path))
    return next(iter(values.values()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?", help="routed design written by nextpnr")
    parser.add_argument("--taps", type=int, help="setting to check instead of the routed design's own")
    parser.add_argument("--route", type=float, help="R in ns instead of the routed design's pixel clock route")
    parser.add_argument("--trellis", help="Trellis installation with the timing database")
    args = parser.parse_args()
    if args.routed is None and (args.taps is None or args.route is None):
        sys.exit("video_taps: give a routed design, or both --taps and --route")
    taps = args.taps if args.taps is not None else netlist_taps(args.routed)
    route = args.route if args.route is not None else route_delay(args.routed, args.trellis)
    print("video_taps: R = %.3f ns" % route)
    for edge in ("rising", "falling"):
        best_taps, slack = best(route, edge)
        if slack < 0:
            print("video_taps: %s edge: no setting meets the window (best %d taps, %.3f ns)" % (edge, best_taps, slack))
        else:
            print("video_taps: %s edge: best %d taps, margin %.3f ns" % (edge, best_taps, slack))
    slack = margin(route, CAPTURE_EDGE, taps)
    print("video_taps: %s, VID_DELAY_TAPS %d on the %s edge leaves %.3f ns"
          % ("PASS" if slack >= 0 else "FAIL", taps, CAPTURE_EDGE, slack))
    sys.exit(0 if slack >= 0 else 1)


if __name__ == "__main__":
    main()
