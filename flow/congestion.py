#!/usr/bin/env python3
# Routing demand of a placed design
import argparse
import bisect
import json
import math
import re
import struct
import sys
import zlib
from fractions import Fraction
from pathlib import Path

WIDTH, HEIGHT = 127, 96
SCALE = 4
SMALLEST_UNIT = 50
BEL = re.compile(r"X(\d+)/Y(\d+)/.+", re.DOTALL)


class Failure(Exception):
    pass


def say(text):
    print("congestion: " + text, flush=True)


def load_module(path):
    path = Path(path)
    if not path.is_file():
        raise Failure("no file %s" % path)
    try:
        with open(path, encoding="utf-8") as netlist:
            design = json.load(netlist)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    except ValueError as error:
        raise Failure("%s is not JSON: %s" % (path, error))

    # pick the top module
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise Failure("%s has no modules" % path)
    if "top" in modules:
        return modules["top"]
    if len(modules) == 1:
        return next(iter(modules.values()))

    # Yosys writes the cell library too and marks the design with a top attribute
    marked = [module for module in modules.values()
              if isinstance(module, dict) and str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(marked) != 1:
        raise Failure("%s has %d modules and none named top or marked as top" % (path, len(modules)))
    return marked[0]


def cell_tile(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not isinstance(bel, str):
        return None
    found = BEL.fullmatch(bel)
    if not found:
        raise Failure("cell %s has NEXTPNR_BEL %r, not X<x>/Y<y>/<bel>" % (name, bel))
    return int(found.group(1)), int(found.group(2))


def unit_of(name, depth):
    if "[" not in name:
        return ".".join(name.split(".", depth)[:depth])

    # keep dots inside brackets, as in generate block names
    level = 0
    dots = 0
    for index, char in enumerate(name):
        if char == "[":
            level += 1
        elif char == "]" and level:
            level -= 1
        elif char == "." and not level:
            dots += 1
            if dots == depth:
                return name[:index]
    return name


def placed_tiles(module):
    tiles = {}
    for name, cell in module.get("cells", {}).items():
        tile = cell_tile(name, cell)
        if tile is not None:
            tiles[name] = tile
    return tiles


def packed_locator(tiles):
    names = sorted(tiles)

    # find the cell itself, else the first packed part named after it
    def locate(name, cell):
        if name in tiles:
            return tiles[name]
        prefix = name + "$"
        index = bisect.bisect_left(names, prefix)
        if index < len(names) and names[index].startswith(prefix):
            return tiles[names[index]]
        return None
    return locate


def read_netlist(module, locate=cell_tile):
    cells = module.get("cells", {})
    placed = {}
    pins = {}
    touches = {}
    for name, cell in cells.items():
        tile = locate(name, cell)
        if tile is not None:
            placed[name] = tile
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if isinstance(bit, bool) or not isinstance(bit, int):
                    raise Failure("cell %s port %s has bit %r" % (name, port, bit))
                pins[bit] = pins.get(bit, 0) + 1
                if tile is not None:
                    touches.setdefault(bit, set()).add(tile)

    # name each bit after the first net name holding it
    netnames = module.get("netnames", {})
    names = {}
    for name in sorted(netnames):
        for bit in netnames[name].get("bits", []):
            if isinstance(bit, int) and not isinstance(bit, bool):
                names.setdefault(bit, name)
    return placed, pins, touches, names


def write_png(path, levels, width, height):
    rows = []
    for y in range(height):
        row = b"\x00" + b"".join(bytes([levels.get((x, y), 0)]) * SCALE for x in range(width))
        rows.extend([row] * SCALE)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 0, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def count(minimum):
    def parse(text):
        value = int(text)
        if value < minimum:
            raise argparse.ArgumentTypeError("must be at least %d" % minimum)
        return value
    return parse


def run(args):
    module = load_module(args.placed)
    try:
        if args.netlist is None:
            placed, pins, touches, names = read_netlist(module)
            seen = placed
        else:
            seen = placed_tiles(module)
    except (AttributeError, TypeError) as error:
        raise Failure("%s is not a nextpnr netlist: %s" % (args.placed, error))
    if not seen:
        raise Failure("no placed cell in %s" % args.placed)

    # take nets and pins from the netlist and tiles from the placement
    if args.netlist is not None:
        netlist = load_module(args.netlist)
        try:
            placed, pins, touches, names = read_netlist(netlist, packed_locator(seen))
        except (AttributeError, TypeError) as error:
            raise Failure("%s is not a netlist: %s" % (args.netlist, error))
        if not placed:
            raise Failure("no cell of %s is placed in %s" % (args.netlist, args.placed))

    # take the bounding box of every net that spans tiles
    boxes = []
    skipped = 0
    for bit, tiles in touches.items():
        if len(tiles) < 2:
            continue
        if names.get(bit, "").startswith("$glbnet$") or pins[bit] > args.max_fanout:
            skipped += 1
            continue
        xs = [x for x, _ in tiles]
        ys = [y for _, y in tiles]
        boxes.append((min(xs), max(xs), min(ys), max(ys)))
    if not boxes:
        raise Failure("no net with demand in %s" % args.placed)

    # add demand with a difference array
    # A box adds (W + H) / (W * H) = 1/W + 1/H to each tile. Scale that by the lcm of all box sides
    # to keep every sum an exact integer, because equal tiles must tie for the (y, x) order.
    width = max(WIDTH, 1 + max(x for x, _ in seen.values()))
    height = max(HEIGHT, 1 + max(y for _, y in seen.values()))
    sides = {right - left + 1 for left, right, _, _ in boxes} | {top - bottom + 1 for _, _, bottom, top in boxes}
    scale = math.lcm(*sides)
    difference = [[0] * (width + 1) for _ in range(height + 1)]
    for left, right, bottom, top in boxes:
        weight = scale // (right - left + 1) + scale // (top - bottom + 1)
        difference[bottom][left] += weight
        difference[bottom][right + 1] -= weight
        difference[top + 1][left] -= weight
        difference[top + 1][right + 1] += weight

    # sum the difference array into tiles
    demand = {}
    columns = [0] * width
    for y in range(height):
        across = 0
        row = difference[y]
        for x in range(width):
            across += row[x]
            columns[x] += across
            if columns[x]:
                demand[(x, y)] = columns[x]

    # summarise the tiles
    order = sorted(demand, key=lambda tile: (-demand[tile], tile[1], tile[0]))
    peak_tile = order[0]
    peak = demand[peak_tile] / scale
    total = sum(demand.values()) / scale
    mean = sum(demand.values()) / (scale * len(demand))
    say("%d nets added, %d skipped, %d tiles with demand" % (len(boxes), skipped, len(demand)))
    say("peak %.2f at X%d/Y%d, mean %.2f over tiles with demand, total %.1f"
        % (peak, peak_tile[0], peak_tile[1], mean, total))

    # group cells into units
    units = {}
    hot = order[:args.top]
    residents = {tile: {} for tile in hot}
    for name, tile in placed.items():
        unit = unit_of(name, args.depth)
        cells, summed = units.get(unit, (0, 0))
        units[unit] = (cells + 1, summed + demand.get(tile, 0))
        if tile in residents:
            residents[tile][unit] = residents[tile].get(unit, 0) + 1

    # list the hot tiles
    for tile in hot:
        here = residents[tile]
        busiest = min(here, key=lambda unit: (-here[unit], unit)) if here else "-"
        say("hot tile X%d/Y%d %.2f %s" % (tile[0], tile[1], demand[tile] / scale, busiest))

    # list the units of highest mean
    large = [unit for unit, (cells, _) in units.items() if cells >= SMALLEST_UNIT]
    large.sort(key=lambda unit: (-Fraction(units[unit][1], units[unit][0]), unit))
    for unit in large[:args.top]:
        cells, summed = units[unit]
        say("unit %s %d cells, mean %.2f" % (unit, cells, summed / (scale * cells)))

    # write the report
    if args.json:
        report = {
            "peak": peak,
            "peak_tile": list(peak_tile),
            "mean": mean,
            "total": total,
            "tiles": {"%d,%d" % tile: demand[tile] / scale for tile in sorted(demand, key=lambda t: (t[1], t[0]))},
            "units": {unit: {"cells": cells, "mean": summed / (scale * cells)}
                      for unit, (cells, summed) in sorted(units.items())},
        }
        try:
            Path(args.json).write_text(json.dumps(report, indent=1) + "\n")
        except OSError as error:
            raise Failure("cannot write %s: %s" % (args.json, error))
        say("wrote %s" % args.json)

    # draw the heat map
    if args.png:
        top_level = demand[peak_tile]
        levels = {tile: (510 * value + top_level) // (2 * top_level) for tile, value in demand.items()}
        try:
            write_png(args.png, levels, width, height)
        except OSError as error:
            raise Failure("cannot write %s: %s" % (args.png, error))
        say("wrote %s, %d x %d tiles" % (args.png, width, height))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="JSON written by nextpnr after placement")
    parser.add_argument("--top", type=count(0), default=10)
    parser.add_argument("--depth", type=count(1), default=2)
    parser.add_argument("--max-fanout", type=count(1), default=2000)
    parser.add_argument("--png")
    parser.add_argument("--json")
    parser.add_argument("--netlist", help="netlist before packing, for placements written without connections")
    args = parser.parse_args()
    try:
        run(args)
    except Failure as error:
        say("FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
