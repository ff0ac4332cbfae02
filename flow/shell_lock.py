#!/usr/bin/env python3
"""Shell placement lock and comparison"""
import argparse
import json
import sys
from pathlib import Path

# the pixel clock reaches its global buffer through general routing, so its route is part of the shell
PIXEL_CLOCK = "vid_pclk"


def load(path):
    design = json.loads(Path(path).read_text())
    module = next(iter(design["modules"].values()))
    return module["cells"], module["netnames"]


def shell_sites(cells):
    return {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in cells.items()
            if name.startswith("shell.") and "NEXTPNR_BEL" in cell.get("attributes", {})}


def pixel_route(nets):
    routes = {}
    for name, net in nets.items():
        if PIXEL_CLOCK in name and "ROUTING" in net.get("attributes", {}):
            routes[name] = net["attributes"]["ROUTING"]
    return routes


def extract(args):
    cells, nets = load(args.routed)
    sites = shell_sites(cells)
    if not sites:
        sys.exit("shell_lock: no placed shell cells in %s" % args.routed)
    lock = {"generator": "flow/shell_lock.py extract", "source": args.label, "sites": sites,
            "pixel_clock_routes": pixel_route(nets)}
    Path(args.out).write_text(json.dumps(lock, indent=0, sort_keys=True) + "\n")
    print("shell_lock: %d shell cells and %d pixel clock nets written to %s"
          % (len(sites), len(lock["pixel_clock_routes"]), args.out))


def compare(args):
    first_cells, first_nets = load(args.first)
    second_cells, second_nets = load(args.second)
    first, second = shell_sites(first_cells), shell_sites(second_cells)
    errors = []
    if not first:
        errors.append("no placed shell cells in %s" % args.first)
    for name in sorted(set(first) | set(second)):
        if first.get(name) != second.get(name):
            errors.append("%s: %s against %s" % (name, first.get(name), second.get(name)))
    first_routes, second_routes = pixel_route(first_nets), pixel_route(second_nets)
    if not first_routes:
        errors.append("no routed pixel clock net in %s" % args.first)
    for name in sorted(set(first_routes) | set(second_routes)):
        if first_routes.get(name) != second_routes.get(name):
            errors.append("pixel clock net %s is routed differently" % name)
    for error in errors[:20]:
        print("shell_lock: " + error)
    print("shell_lock: %d shell cells, %d pixel clock nets compared, %d differences"
          % (len(first), len(first_routes), len(errors)))
    sys.exit(1 if errors else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command")
    e = sub.add_parser("extract")
    e.add_argument("routed")
    e.add_argument("out")
    e.add_argument("--label", default="")
    c = sub.add_parser("compare")
    c.add_argument("first")
    c.add_argument("second")
    args = parser.parse_args()
    if args.command == "extract":
        extract(args)
    elif args.command == "compare":
        compare(args)
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
