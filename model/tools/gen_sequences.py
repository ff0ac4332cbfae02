#!/usr/bin/python3
# Synthetic test sequences

import argparse
import hashlib
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from memodel.sequence import format_frame, frame_name  # noqa: E402

MASK = (1 << 64) - 1
ORIGIN = 1 << 24

SHORT = [
    {"name": "pan", "frames": 6, "seed": 101,
     "description": "Textured picture under a changing pan, frame 2 cut short.",
     "scene": {"kind": "texture", "cells": [24, 8, 3], "weights": [8, 5, 3], "blob_cell": 20},
     "camera": [[0, 0, 65536], [3, -2, 65536], [7, -4, 65536], [6, 1, 65536],
                [-2, 5, 65536], [-9, 9, 65536]],
     "broken": [{"frame": 2, "lines": 50, "kind": "short"}]},
    {"name": "zoom", "frames": 5, "seed": 102,
     "description": "Textured picture zooming in and out with light noise.",
     "scene": {"kind": "texture", "cells": [24, 8, 3], "weights": [8, 5, 3], "blob_cell": 20},
     "camera": [[0, 0, 65536], [0, 0, 67584], [1, 0, 69632], [1, 1, 67584], [0, 1, 65536]],
     "noise": 6},
    {"name": "cut", "frames": 5, "seed": 103,
     "description": "Broken first frame, then a pan with a scene cut at frame 3.",
     "scene": {"kind": "texture", "cells": [24, 8, 3], "weights": [8, 5, 3], "blob_cell": 20},
     "camera": [[0, 0, 65536], [2, 1, 65536], [4, 2, 65536], [6, 3, 65536], [8, 4, 65536]],
     "scenes": [0, 0, 0, 1, 1], "noise": 4,
     "broken": [{"frame": 0, "lines": 30, "kind": "lock_loss"}]},
    {"name": "still", "frames": 4, "seed": 104,
     "description": "Still textured picture whose last line differs from the one above.",
     "scene": {"kind": "texture", "cells": [24, 8, 3], "weights": [8, 5, 3], "blob_cell": 20},
     "camera": [[0, 0, 65536]] * 4, "last_line": 1000},
    {"name": "flat", "frames": 6, "seed": 105,
     "description": "Dark objects on flat grey, still for three frames, then panning.",
     "scene": {"kind": "flat", "background": 512, "objects": 16, "size": [6, 30],
               "level": [40, 200], "area": 220},
     "camera": [[0, 0, 65536], [0, 0, 65536], [0, 0, 65536], [5, -3, 65536],
                [10, -6, 65536], [14, -8, 65536]]},
    {"name": "edge", "frames": 5, "seed": 106,
     "description": "Pans of exactly 128 pixels each way and small ones near the edges.",
     "scene": {"kind": "texture", "cells": [24, 8, 3], "weights": [8, 5, 3], "blob_cell": 20},
     "camera": [[0, 0, 65536], [128, 0, 65536], [0, 0, 65536], [-128, 2, 65536],
                [-4, 30, 65536]]},
    {"name": "noise", "frames": 4, "seed": 107,
     "description": "Slow pan under heavy noise.",
     "scene": {"kind": "texture", "cells": [24, 8, 3], "weights": [8, 5, 3], "blob_cell": 20},
     "camera": [[0, 0, 65536], [2, 1, 65536], [4, 2, 65536], [6, 3, 65536]], "noise": 48},
]

FULL_TEXTURE = {"kind": "texture", "cells": [160, 48, 12, 4], "weights": [8, 6, 4, 2], "blob_cell": 120}

FULL = [
    {"name": "pan_slow", "seed": 201, "description": "Slow diagonal pan.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [6, -3, 65536], [13, -5, 65536]]},
    {"name": "pan_fast", "seed": 202, "description": "Fast diagonal pan.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [-57, 31, 65536], [-120, 60, 65536]]},
    {"name": "zoom_in", "seed": 203, "description": "Zoom in by 5% a frame.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [0, 0, 68813], [0, 0, 72254]]},
    {"name": "zoom_out", "seed": 204, "description": "Zoom out by 5% a frame.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [0, 0, 62415], [0, 0, 59443]]},
    {"name": "cut", "seed": 205, "description": "Pan with a scene cut at frame 1.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [8, 4, 65536], [16, 8, 65536]],
     "scenes": [0, 1, 1]},
    {"name": "noise", "seed": 206, "description": "Pan under noise of 24 codes.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [4, 2, 65536], [8, 4, 65536]], "noise": 24},
    {"name": "still", "seed": 207, "description": "Still picture whose last line differs.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536]] * 3, "last_line": 1000},
    {"name": "flat", "seed": 208, "description": "Dark objects on flat grey, still, then panning.",
     "scene": {"kind": "flat", "background": 512, "objects": 60, "size": [40, 300],
               "level": [40, 200], "area": 3000},
     "camera": [[0, 0, 65536], [0, 0, 65536], [9, -5, 65536]]},
    {"name": "edge_128", "seed": 209, "description": "Pans of exactly 128 pixels on both axes.",
     "scene": FULL_TEXTURE, "camera": [[0, 0, 65536], [128, -128, 65536], [0, 0, 65536]]},
]
for recipe in FULL:
    recipe["frames"] = 3

SETS = {"short": (192, 108, SHORT), "full": (1920, 1080, FULL)}


class Random:
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK
        return value ^ (value >> 31)

    def between(self, low, high):
        return low + self.next() % (high - low + 1)


def hash_grid(seed, channel, x, y):
    key = (seed * 0x9E3779B97F4A7C15 + channel * 0xD1B54A32D192ED03) & MASK
    value = (np.uint64(key)
             + (np.asarray(x, dtype=np.int64) + ORIGIN).astype(np.uint64) * np.uint64(0xA24BAED4963EE407)
             + (np.asarray(y, dtype=np.int64) + ORIGIN).astype(np.uint64) * np.uint64(0x9FB21C651E98DF25))
    value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return value ^ (value >> np.uint64(31))


def value_noise(seed, channel, u, v, cell):
    size = cell * 256
    column, row = u // size, v // size
    fx, fy = u - column * size, v - row * size

    # interpolate the lattice values bilinearly in integers
    def lattice(dx, dy):
        return (hash_grid(seed, channel, column + dx, row + dy) & np.uint64(1023)).astype(np.int64)

    top = lattice(0, 0) * (size - fx) + lattice(1, 0) * fx
    bottom = lattice(0, 1) * (size - fx) + lattice(1, 1) * fx
    return (top * (size - fy) + bottom * fy) // (size * size)


def world_coordinates(width, height, camera):
    x, y, scale = camera
    half_x = (2 * np.arange(width, dtype=np.int64) + 1 - width) * 128
    half_y = (2 * np.arange(height, dtype=np.int64) + 1 - height) * 128
    u = x * 256 + width * 128 + ((half_x * scale) >> 16)
    v = y * 256 + height * 128 + ((half_y * scale) >> 16)
    return np.broadcast_to(u[None, :], (height, width)), np.broadcast_to(v[:, None], (height, width))


def render_texture(scene, seed, u, v):
    total = np.zeros(u.shape, dtype=np.int64)
    for octave, (cell, weight) in enumerate(zip(scene["cells"], scene["weights"])):
        total += weight * value_noise(seed, octave, u, v, cell)
    picture = total // sum(scene["weights"])

    # add hard-edged blobs so blocks have corners to lock on
    blobs = value_noise(seed, 99, u, v, scene["blob_cell"])
    picture = picture + np.where(blobs > 600, 160, 0) - np.where(blobs < 400, 140, 0)
    return np.clip(picture, 0, 1023)


def render_flat(scene, seed, u, v):
    picture = np.full(u.shape, scene["background"], dtype=np.int64)
    random = Random(seed)
    area = scene["area"]
    for _ in range(scene["objects"]):
        left = random.between(-area // 2, area // 2) * 256
        top = random.between(-area // 2, area // 2) * 256
        width = random.between(*scene["size"]) * 256
        height = random.between(*scene["size"]) * 256
        level = random.between(*scene["level"])
        inside = (u >= left) & (u < left + width) & (v >= top) & (v < top + height)
        picture[inside] = level
    return picture


def render_frame(recipe, width, height, index):
    scene = recipe["scene"]
    scene_number = recipe.get("scenes", [0] * recipe["frames"])[index]
    seed = recipe["seed"] * 1000 + scene_number
    u, v = world_coordinates(width, height, recipe["camera"][index])

    # centre the flat scene on the picture
    if scene["kind"] == "flat":
        picture = render_flat(scene, seed, u - width * 128, v - height * 128)
    else:
        picture = render_texture(scene, seed, u, v)

    amplitude = recipe.get("noise", 0)
    if amplitude:
        rows, columns = np.mgrid[0:height, 0:width]
        noise = hash_grid(seed, 500 + index, columns, rows) % np.uint64(2 * amplitude + 1)
        picture = picture + noise.astype(np.int64) - amplitude
    if "last_line" in recipe:
        picture[-1] = recipe["last_line"]
    return np.clip(picture, 0, 1023)


def sequence_description(recipe, width, height):
    return {"name": recipe["name"], "description": recipe["description"],
            "width": width, "height": height, "bits": 10, "frames": recipe["frames"],
            "broken": recipe.get("broken", []), "recipe": recipe}


def generate(recipe, width, height, folder):
    folder.mkdir(parents=True, exist_ok=True)
    hashes = {}
    for index in range(recipe["frames"]):
        data = format_frame(render_frame(recipe, width, height, index))
        (folder / frame_name(index)).write_bytes(data)
        hashes[frame_name(index)] = hashlib.sha256(data).hexdigest()
    text = json.dumps(sequence_description(recipe, width, height), indent=1) + "\n"
    (folder / "sequence.json").write_text(text)
    hashes["sequence.json"] = hashlib.sha256(text.encode()).hexdigest()
    return hashes


def main():
    parser = argparse.ArgumentParser(description="Write the synthetic test sequences.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--set", choices=sorted(SETS), help="generate from the recipes in this file")
    source.add_argument("--from-manifest", type=Path,
                        help="generate from a frozen manifest and check every hash")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--manifest", type=Path, help="write the manifest of what was generated")
    arguments = parser.parse_args()

    if arguments.from_manifest:
        manifest = json.loads(arguments.from_manifest.read_text())
        width, height = manifest["width"], manifest["height"]
        recipes = [entry["recipe"] for entry in manifest["sequences"]]
    else:
        width, height, recipes = SETS[arguments.set]
        manifest = None

    entries, mismatches = [], 0
    for number, recipe in enumerate(recipes):
        hashes = generate(recipe, width, height, arguments.out / recipe["name"])
        entries.append({"name": recipe["name"], "recipe": recipe, "sha256": hashes})
        status = ""
        if manifest:
            expected = manifest["sequences"][number]["sha256"]
            bad = sorted(name for name in expected.keys() | hashes.keys()
                         if expected.get(name) != hashes.get(name))
            mismatches += len(bad)
            status = "hashes match" if not bad else "MISMATCH in " + ", ".join(bad)
        print(f"{recipe['name']}: {recipe['frames']} frames at {width}x{height} {status}", flush=True)

    if arguments.manifest:
        text = json.dumps({"set": arguments.set, "width": width, "height": height,
                           "sequences": entries}, indent=1) + "\n"
        arguments.manifest.write_text(text)
        print(f"manifest written to {arguments.manifest}")
    if mismatches:
        print(f"FAIL: {mismatches} files differ from the frozen manifest")
        sys.exit(1)


if __name__ == "__main__":
    main()
