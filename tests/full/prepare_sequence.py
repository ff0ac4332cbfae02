#!/usr/bin/python3
# Full-run sequence

import argparse
import json
import subprocess
import sys
from pathlib import Path

CANDIDATES = ("pan_fast", "edge_128")


def camera_step(first, second):
    return max(abs(second[0] - first[0]), abs(second[1] - first[1]))


def largest_step(recipe):
    camera = recipe["camera"]
    return max(camera_step(a, b) for a, b in zip(camera, camera[1:]))


def main():
    parser = argparse.ArgumentParser(description="Regenerate the worst-motion full-size sequence and lengthen it.")
    parser.add_argument("--manifest", type=Path, required=True)
    parser.add_argument("--generator", type=Path, required=True, help="gen_sequences.py of the model under test")
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # pick the candidate with the larger camera step
    manifest = json.loads(arguments.manifest.read_text())
    entries = [entry for entry in manifest["sequences"] if entry["name"] in CANDIDATES]
    if len(entries) != len(CANDIDATES):
        sys.exit(f"full: the manifest lacks one of {', '.join(CANDIDATES)}")
    for entry in entries:
        print(f"full: {entry['name']} moves at most {largest_step(entry['recipe'])} pixels a frame")
    chosen = max(entries, key=lambda entry: largest_step(entry["recipe"]))
    recipe = chosen["recipe"]
    if recipe["frames"] < 3:
        sys.exit(f"full: {chosen['name']} has {recipe['frames']} frames, at least 3 are needed")

    # regenerate it alone and check its hashes
    arguments.out.mkdir(parents=True, exist_ok=True)
    single = dict(manifest, sequences=[chosen])
    (arguments.out / "manifest.json").write_text(json.dumps(single, indent=1) + "\n")
    subprocess.run([sys.executable, str(arguments.generator), "--from-manifest", str(arguments.out / "manifest.json"),
                    "--out", str(arguments.out / "frozen")], check=True)

    # Frames 1 and 2 alternate after frame 0, so every searched pair keeps the largest camera step.
    order = [0] + [1 + index % 2 for index in range(arguments.frames - 1)]
    folder = arguments.out / "run"
    folder.mkdir(exist_ok=True)
    for stale in folder.glob("frame_*.hex"):
        stale.unlink()
    for index, source in enumerate(order):
        frame = arguments.out.resolve() / "frozen" / chosen["name"] / f"frame_{source:02d}.hex"
        (folder / f"frame_{index:02d}.hex").symlink_to(frame)
    steps = [camera_step(recipe["camera"][a], recipe["camera"][b]) for a, b in zip(order, order[1:])]
    description = {
        "name": f"{chosen['name']}_long",
        "description": f"Frames {', '.join(map(str, order))} of the frozen {chosen['name']} sequence.",
        "width": manifest["width"], "height": manifest["height"], "bits": 10,
        "frames": len(order), "broken": [], "order": order,
    }
    (folder / "sequence.json").write_text(json.dumps(description, indent=1) + "\n")
    print(f"full: {chosen['name']} frames {order} in {folder}, camera steps {steps} pixels")


if __name__ == "__main__":
    main()
