#!/usr/bin/env python3
"""Shell placement lock and comparison"""
import argparse
import json
import sys
from collections import deque
from pathlib import Path

# The pixel clock reaches its global buffer through general routing, so the route of its pad net
# is part of the shell. The global net behind the buffer goes to core sinks and is left out.
PIXEL_NET = "vid_pclk$TRELLIS_IO_IN"
PIXEL_PATH = ("vid_pclk$tr_io", "$gbuf$vid_pclk$TRELLIS_IO_IN")
SHELL = "shell."
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Ports that tie cells into one packer cluster (carry chain, LUT into its flip-flop, distributed RAM).
# After packing, a flip-flop that was not paired with its LUT has DI renamed to M, so a DI connection
# always means a pair.
LINKS = {
    ("FCO", "FCI"), ("F", "DI"),
    ("WDO0", "WD"), ("WDO1", "WD"), ("WDO2", "WD"), ("WDO3", "WD"),
    ("WADO0", "WAD0"), ("WADO1", "WAD1"), ("WADO2", "WAD2"), ("WADO3", "WAD3"),
}

CATEGORIES = [
    ("PLL", ("EHXPLLL",)),
    ("I/O", ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")),
    ("clock", ("DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "OSCG")),
]


def load(path):
    design = json.loads(Path(path).read_text())
    module = next(iter(design["modules"].values()))
    return module["cells"], module.get("netnames", {})


def site(cell):
    return cell.get("attributes", {}).get("NEXTPNR_BEL")


def links(cells):
    """Yield (driver, driver port, user, user port) for every cluster link of the packed netlist."""
    drivers, users = {}, {}
    for name, cell in cells.items():
        if cell["type"] not in FABRIC:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))
    for bit, (driver, out_port) in drivers.items():
        for user, in_port in users.get(bit, []):
            if (out_port, in_port) in LINKS:
                yield driver, out_port, user, in_port


def shell_fabric(cells):
    """Key and site of every cell in a cluster that holds a shell cell.

    A shell cell is keyed by its name. Another cell of such a cluster (a carry cell that the packer
    added, or a core flip-flop behind a shell LUT) is keyed by the shortest path of cluster links
    from a shell cell, because its own name differs between variants."""
    neighbours = {}
    for driver, out_port, user, in_port in links(cells):
        neighbours.setdefault(driver, []).append(("%s>%s" % (out_port, in_port), user))
        neighbours.setdefault(user, []).append(("%s<%s" % (in_port, out_port), driver))
    for name in neighbours:
        neighbours[name].sort()

    keys = {}
    queue = deque()
    for name in sorted(cells):
        if name.startswith(SHELL) and cells[name]["type"] in FABRIC:
            keys[name] = name
            queue.append(name)
    while queue:
        name = queue.popleft()
        for step, other in neighbours.get(name, []):
            if other not in keys:
                keys[other] = keys[name] + " " + step
                queue.append(other)
    return {key: site(cells[name]) for name, key in keys.items()}


def shell_other(cells):
    return {name: site(cell) for name, cell in cells.items()
            if name.startswith(SHELL) and cell["type"] not in FABRIC
            and not any(cell["type"] in types for _, types in CATEGORIES)}


def category(cells, types):
    return {name: site(cell) for name, cell in cells.items() if cell["type"] in types}


def pixel_route(nets):
    routing = nets.get(PIXEL_NET, {}).get("attributes", {}).get("ROUTING", "").strip()
    return {PIXEL_NET: routing} if routing else {}


def route_pips(routing):
    # Compare a route as its set of wires and pips, because nextpnr writes them in the order
    # it bound them and a locked route carries another strength.
    if routing is None:
        return None
    fields = routing.split(";")
    return set(zip(fields[0::3], fields[1::3]))


def extract(args):
    cells, nets = load(args.placed)
    fabric = shell_fabric(cells)
    if not fabric:
        sys.exit("shell_lock: no shell cells in %s" % args.placed)
    unplaced = sorted(key for key, value in fabric.items() if value is None)
    if unplaced:
        sys.exit("shell_lock: %d shell cells have no site in %s, first %s" % (len(unplaced), args.placed, unplaced[0]))
    # a placement has no routes (nextpnr writes blank ROUTING attributes), so none are kept
    routes = {} if args.placement else pixel_route(nets)
    if not routes and not args.placement:
        sys.exit("shell_lock: no routed pixel clock net in %s" % args.placed)

    sites = {key: value for key, value in fabric.items() if key in cells}
    sites.update({name: site(cell) for name, cell in cells.items()
                  if name.startswith(SHELL) and cell["type"] not in FABRIC})
    for _, types in CATEGORIES:
        sites.update(category(cells, types))
    members = {key: value for key, value in fabric.items() if key not in cells}
    lock = {
        "generated": "by flow/shell_lock.py extract (make shell-lock) from %s; regenerate, do not edit" % args.placed,
        "source": args.label,
        "sites": sites,
        "members": members,
        "pixel_clock_routes": routes,
    }
    if args.keep_route:
        keep_route(args.keep_route, lock)
    Path(args.out).write_text(json.dumps(lock, indent=0, sort_keys=True) + "\n")
    print("shell_lock: %d shell, I/O and clock cells, %d other cells of shell clusters and %d pixel clock nets written to %s"
          % (len(sites), len(members), len(lock["pixel_clock_routes"]), args.out))


def keep_route(path, lock):
    """Carry the pixel clock route of an earlier lock into a new one.

    A route runs from the pad's site to the global buffer's, so it stays valid only while the new
    placement keeps every cell of the pixel clock path on the site the earlier lock gives it."""
    earlier = json.loads(Path(path).read_text())
    routes = earlier.get("pixel_clock_routes", {})
    if not routes:
        sys.exit("shell_lock: %s holds no pixel clock route to keep" % path)
    ends = sorted(name for name in earlier["sites"] if name in PIXEL_PATH)
    if sorted(PIXEL_PATH) != ends:
        sys.exit("shell_lock: %s lacks the sites of %s" % (path, ", ".join(sorted(set(PIXEL_PATH) - set(ends)))))
    moved = ["%s from %s to %s" % (name, earlier["sites"][name], lock["sites"].get(name))
             for name in ends if lock["sites"].get(name) != earlier["sites"][name]]
    if moved:
        sys.exit("shell_lock: the pixel clock route of %s cannot be kept, %s moved; route variant A seed 1 "
                 "on the new lock and add its route (make shell-lock-route)" % (path, "; ".join(moved)))
    lock["pixel_clock_routes"] = routes
    lock["route_source"] = earlier.get("route_source", "")
    lock["generated"] = lock["generated"].split("; regenerate")[0] + \
        "; pixel clock route kept from the earlier %s, whose pad and global buffer sites are unchanged; " \
        "regenerate, do not edit" % path
    for name, routing in routes.items():
        pips = [pip for _, pip in route_pips(routing) if pip]
        print("shell_lock: route of %s with %d pips kept, %s on their sites" % (name, len(pips), " and ".join(ends)))


def add_route(args):
    """Put the pixel clock route of a routed run, placed with the lock, into the lock."""
    lock = json.loads(Path(args.lock).read_text())
    cells, nets = load(args.routed)
    errors = placement_errors(lock, cells)[0]
    if errors:
        for error in errors[:20]:
            print("shell_lock: " + error)
        sys.exit("shell_lock: %s was not placed on the lock, %d differences" % (args.routed, len(errors)))
    routes = pixel_route(nets)
    if not routes:
        sys.exit("shell_lock: no routed pixel clock net in %s" % args.routed)
    lock["generated"] = lock["generated"].split("; regenerate")[0].split("; pixel clock route")[0] + \
        "; pixel clock route by flow/shell_lock.py route (make shell-lock-route) from %s; regenerate, do not edit" \
        % args.routed
    lock["pixel_clock_routes"] = routes
    lock["route_source"] = args.label
    Path(args.lock).write_text(json.dumps(lock, indent=0, sort_keys=True) + "\n")
    for name, routing in routes.items():
        pips = [pip for _, pip in route_pips(routing) if pip]
        print("shell_lock: route of %s with %d pips written to %s" % (name, len(pips), args.lock))


def differences(label, first, second, errors, required=True):
    moved = [name for name in sorted(set(first) | set(second)) if first.get(name) != second.get(name)]
    for name in moved:
        errors.append("%s %s: %s against %s" % (label, name, first.get(name), second.get(name)))
    if required and not first:
        errors.append("%s: none in the reference" % label)
    return "%s %d, %d differ" % (label, len(first), len(moved))


def finish(errors, parts, between):
    for error in errors[:20]:
        print("shell_lock: " + error)
    if len(errors) > 20:
        print("shell_lock: %d more differences" % (len(errors) - 20))
    print("shell_lock: %s" % "; ".join(parts))
    print("shell_lock: %s, %d differences between %s" % ("FAIL" if errors else "PASS", len(errors), between))
    sys.exit(1 if errors else 0)


def compare(args):
    first_cells, first_nets = load(args.first)
    second_cells, second_nets = load(args.second)
    errors = []
    parts = [
        differences("shell fabric", shell_fabric(first_cells), shell_fabric(second_cells), errors),
        differences("shell EBR and other", shell_other(first_cells), shell_other(second_cells), errors, False),
    ]
    for label, types in CATEGORIES:
        parts.append(differences(label, category(first_cells, types), category(second_cells, types), errors))

    # placements carry no routes, so the pixel clock route is compared after routing only
    if args.placement:
        parts.append("pixel clock route not compared (placement)")
    else:
        first_routes, second_routes = pixel_route(first_nets), pixel_route(second_nets)
        if not first_routes:
            errors.append("no routed pixel clock net in %s" % args.first)
        rerouted = [name for name in sorted(set(first_routes) | set(second_routes))
                    if route_pips(first_routes.get(name)) != route_pips(second_routes.get(name))]
        errors += ["pixel clock net %s is routed differently" % name for name in rerouted]
        parts.append("pixel clock nets %d, %d differ" % (len(first_routes), len(rerouted)))

    finish(errors, parts, "%s and %s" % (args.first, args.second))


def placement_errors(lock, cells):
    """Differences of a design's shell, I/O and clock sites from the lock, and the report line parts."""
    fabric = shell_fabric(cells)
    placed = dict(fabric)
    placed.update({name: site(cell) for name, cell in cells.items()
                   if name.startswith(SHELL) and cell["type"] not in FABRIC})
    for _, types in CATEGORIES:
        placed.update(category(cells, types))
    wanted = dict(lock["sites"])
    wanted.update(lock["members"])
    errors = []
    moved = [key for key in sorted(wanted) if placed.get(key) != wanted[key]]
    errors += ["%s: %s here, %s in the lock" % (key, placed.get(key), wanted[key]) for key in moved]
    # every shell, I/O and clock cell of the design must be in the lock; a cluster member that the
    # reference does not have (a core flip-flop beside a shell LUT) is counted, not an error
    unlocked = [key for key in sorted(placed) if key not in wanted and " " not in key]
    errors += ["%s at %s is not in the lock" % (key, placed[key]) for key in unlocked]
    extra = [key for key in placed if key not in wanted and " " in key]
    parts = []
    for label, types in CATEGORIES:
        names = [name for name, cell in cells.items() if cell["type"] in types]
        parts.append("%s %d, %d differ" % (label, len(names), sum(1 for name in names if name in moved or name in unlocked)))
    shell_keys = [key for key in placed if key in fabric]
    parts.insert(0, "shell fabric %d, %d differ, %d cluster members beside shell cells that the lock does not hold"
                 % (len(shell_keys), sum(1 for key in shell_keys if key in moved or key in unlocked), len(extra)))
    return errors, parts


def check(args):
    """Compare a placed or routed design with the lock file it was placed with."""
    lock = json.loads(Path(args.lock).read_text())
    cells, nets = load(args.design)
    errors, parts = placement_errors(lock, cells)
    if args.placement:
        parts.append("pixel clock route not compared (placement)")
    else:
        routes = pixel_route(nets)
        locked = lock["pixel_clock_routes"]
        if not locked:
            errors.append("the lock holds no pixel clock route")
        for name in sorted(set(routes) | set(locked)):
            wanted = route_pips(locked.get(name)) or set()
            found = route_pips(routes.get(name)) or set()
            if wanted != found:
                errors.append("pixel clock net %s is routed differently, %d of the lock's %d wires or pips missing, %d added"
                              % (name, len(wanted - found), len(wanted), len(found - wanted)))
            parts.append("pixel clock route %s %d pips, %d differ"
                         % (name, sum(1 for _, pip in wanted if pip), len(wanted ^ found)))
        if not routes and not locked:
            parts.append("pixel clock route in neither")
    finish(errors, parts, "%s and the lock %s (from %s)" % (args.design, args.lock, lock.get("source", "")))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command")
    e = sub.add_parser("extract", help="write the lock file from a placed or routed reference")
    e.add_argument("placed")
    e.add_argument("out")
    e.add_argument("--label", default="")
    e.add_argument("--placement", action="store_true", help="the reference is placed only, so it has no routes")
    e.add_argument("--keep-route", help="earlier lock whose pixel clock route is kept if its pad and buffer stay put")
    c = sub.add_parser("compare", help="compare the shell of two placed or routed designs")
    c.add_argument("first")
    c.add_argument("second")
    c.add_argument("--placement", action="store_true", help="compare sites only")
    k = sub.add_parser("check", help="compare the shell of a placed or routed design with a lock file")
    k.add_argument("lock")
    k.add_argument("design")
    k.add_argument("--placement", action="store_true", help="compare sites only")
    r = sub.add_parser("route", help="add the pixel clock route of a run placed with the lock to the lock")
    r.add_argument("lock")
    r.add_argument("routed")
    r.add_argument("--label", default="")
    args = parser.parse_args()
    if args.command == "extract":
        extract(args)
    elif args.command == "check":
        check(args)
    elif args.command == "compare":
        compare(args)
    elif args.command == "route":
        add_route(args)
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
