#!/usr/bin/env python3
"""Video input delay taps from the routed pixel clock route

Reads nextpnr's report (--report with --detailed-timing-report) of a routed build, takes R, the
route delay from the vid_pclk input buffer to its global buffer, and works the capture window of
doc/io_budget.rst, section Video input, for every tap setting. It prints R, the best setting on
each clock edge and the margin of the setting given with --taps, and fails when the report has no
such route or when the given setting misses the window on the edge the shell uses (rising).
"""
import argparse
import json
import re
import sys

PERIOD = 6.734          # 148.5 MHz
TAP = 0.025             # DELAYG step, assumed (ECP5 data sheet)
TAPS = 128              # 0 to 127
# data window at the register input, counted from the pin edge, before the taps
DATA_FIRST = 3.7 + 0.10 + 0.97 + 0.20 + 0.32            # latest data, with setup: 5.29
DATA_LAST = PERIOD + 1.0 - 0.10 + 0.92 - 0.20 - 0.26    # earliest next data, with hold: 8.094
# clock at the registers: input buffer, then R, then the primary clock network
CLOCK_EARLY = 0.92 + 1.5
CLOCK_LATE = 0.97 + 2.5


def window(route, edge, cycle):
    """Lowest and highest tap delay d that capture on this edge and cycle allows."""
    shift = cycle * PERIOD + (PERIOD / 2 if edge == "falling" else 0.0)
    low = CLOCK_LATE + route + shift - DATA_LAST
    high = CLOCK_EARLY + route + shift - DATA_FIRST
    return low, high


def margin(route, edge, taps):
    d = taps * TAP
    return max(min(d - low, high - d) for low, high in (window(route, edge, m) for m in (0, 1)))


def best(route, edge):
    choice = max(range(TAPS), key=lambda taps: (round(margin(route, edge, taps), 6), -taps))
    return choice, margin(route, edge, choice)


def find_route(report):
    """Delay of every arc from the vid_pclk input buffer, by sink cell and port."""
    arcs = []
    for net in report.get("detailed_net_timings", []):
        if "vid_pclk" not in net.get("net", "") or "$tr_io" not in net.get("driver", ""):
            continue
        for end in net.get("endpoints", []):
            arcs.append((net["net"], end["cell"], end["port"], end["delay"]))
    return arcs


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
    parser.add_argument("report", help="report.json of a routed build")
    parser.add_argument("--taps", type=int, help="VID_DELAY_TAPS of the shell")
    parser.add_argument("--netlist", help="routed design, whose video DELAYG cells give the setting")
    args = parser.parse_args()
    if (args.taps is None) == (args.netlist is None):
        sys.exit("video_taps: give either --taps or --netlist")
    if args.netlist:
        args.taps = netlist_taps(args.netlist)
    report = json.load(open(args.report))
    arcs = find_route(report)
    buffers = [arc for arc in arcs if arc[2] == "CLKI"]
    for net, cell, port, delay in arcs:
        print("video_taps: %s -> %s.%s %.3f ns" % (net, cell, port, delay))
    if len(buffers) != 1:
        sys.exit("video_taps: FAIL, %d arcs from the vid_pclk input buffer to a global buffer input in %s"
                 % (len(buffers), args.report))
    route = buffers[0][3]
    print("video_taps: R = %.3f ns" % route)
    for edge in ("rising", "falling"):
        taps, slack = best(route, edge)
        if slack < 0:
            print("video_taps: %s edge: no setting meets the window (best %d taps, %.3f ns)" % (edge, taps, slack))
        else:
            print("video_taps: %s edge: best %d taps, margin %.3f ns" % (edge, taps, slack))
    slack = margin(route, "rising", args.taps)
    print("video_taps: %s, VID_DELAY_TAPS %d on the rising edge leaves %.3f ns"
          % ("PASS" if slack >= 0 else "FAIL", args.taps, slack))
    sys.exit(0 if slack >= 0 else 1)


if __name__ == "__main__":
    main()
