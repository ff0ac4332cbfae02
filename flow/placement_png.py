#!/usr/bin/env python3
"""Placement picture of a routed design"""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 6
WIDTH, HEIGHT = 127, 96

# colour by hierarchy prefix, first match wins
GROUPS = [
    ("shell.", (230, 120, 40), "shell"),
    ("core.g_lane", (60, 110, 220), "lanes"),
    ("core.coarse", (200, 40, 160), "coarse"),
    ("core.store", (40, 170, 90), "store"),
    ("core.sched", (220, 200, 40), "scheduler"),
    ("core.g_scaler", (120, 200, 220), "scalers"),
    ("core.host", (150, 90, 40), "host"),
    ("core.", (150, 150, 150), "other core"),
]


def colour(name):
    for prefix, rgb, _ in GROUPS:
        if name.startswith(prefix):
            return rgb
    return (90, 90, 90)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()
    design = json.loads(Path(args.routed).read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    counts = {}
    tiles = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        tiles.setdefault((x, y), []).append(colour(name))
        label = next((g[2] for g in GROUPS if name.startswith(g[0])), "top")
        counts[label] = counts.get(label, 0) + 1
    if not tiles:
        sys.exit("placement_png: no placed cells in %s" % args.routed)

    # each tile takes the colour most of its cells have
    w, h = WIDTH * SCALE, HEIGHT * SCALE
    pixels = bytearray([20, 20, 20] * (w * h))
    for (x, y), colours in tiles.items():
        rgb = max(set(colours), key=colours.count)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                i = ((y * SCALE + dy) * w + x * SCALE + dx) * 3
                pixels[i:i + 3] = bytes(rgb)
    write_png(args.png, pixels, w, h)
    print("placement_png: %d tiles, %s" % (len(tiles), ", ".join("%s %d" % kv for kv in sorted(counts.items()))))


if __name__ == "__main__":
    main()
