# Model command line

import argparse
import sys
from pathlib import Path

import numpy as np

from .frames import run_frames
from .geometry import Geometry
from .pictures import build_pictures
from .records import format_words
from .search import search_frame
from .sequence import broken_lines, load_sequence


def parse_broken(entries):
    broken = {}
    for entry in entries:
        frame, lines = entry.split(":")
        broken[int(frame)] = int(lines)
    return broken


def command_run(arguments):
    description, frames = load_sequence(arguments.seq)
    geometry = Geometry(description["width"], description["height"])
    broken = parse_broken(arguments.broken) if arguments.broken else broken_lines(description)
    print(f"{description.get('name', arguments.seq)}: {len(frames)} frames at "
          f"{geometry.top_w}x{geometry.top_h}, variant {arguments.variant}, broken {broken or 'none'}",
          file=sys.stderr)

    def report(number, buffer, flags):
        print(f"  frame {number} written to buffer {buffer}, flags {flags:04b}", file=sys.stderr)

    records = run_frames(frames, geometry, (arguments.variant,), broken, report)[arguments.variant]
    Path(arguments.out).write_text("".join(format_words(words) for words in records))
    print(f"  {sum(map(len, records))} records to {arguments.out}", file=sys.stderr)


def command_pictures(arguments):
    description, frames = load_sequence(arguments.seq)
    geometry = Geometry(description["width"], description["height"])
    pictures = build_pictures(frames[arguments.frame], geometry)
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    names = {"top": "top", "l1": "l1", "l2": "l2", 1: "rung1", 2: "rung2", 3: "rung3"}
    for key, name in names.items():
        picture = pictures[key]
        path = folder / f"{name}_{arguments.frame:02d}.hex"
        path.write_text("".join(f"{value:02x}\n" for value in picture.ravel()))
        print(f"  {name} {picture.shape[1]}x{picture.shape[0]} to {path}", file=sys.stderr)


def command_steps(arguments):
    description, frames = load_sequence(arguments.seq)
    geometry = Geometry(description["width"], description["height"])
    current = build_pictures(frames[arguments.frame], geometry)
    reference = build_pictures(frames[arguments.reference], geometry)
    steps = search_frame(current, reference, geometry, quadrants=True)

    lines = ["step rung row column cx cy ccx ccy vx vy sad q0 q1 q2 q3"]
    for name, rung in [("coarse", 0), ("mid", 0), (0, 0), (1, 1), (2, 2), (3, 3)]:
        result = steps[name]
        label = name if isinstance(name, str) else ("full" if rung == 0 else "rung")
        rows, columns = result["vx"].shape
        for row in range(rows):
            for column in range(columns):
                fields = [label, rung, row, column]
                for key in ("cx", "cy", "ccx", "ccy"):
                    fields.append(int(result[key][row, column]) if key in result else "-")
                fields += [int(result[key][row, column]) for key in ("vx", "vy", "sad")]
                if "qvx" in result:
                    fields += [f"{int(result['qvx'][row, column, q])},{int(result['qvy'][row, column, q])},"
                               f"{int(result['qsad'][row, column, q])}" for q in range(4)]
                else:
                    fields += ["-"] * 4
                lines.append(" ".join(str(field) for field in fields))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"  {len(lines) - 1} block results to {arguments.out}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(prog="memodel")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="write the records of every frame")
    run.add_argument("--seq", required=True)
    run.add_argument("--variant", choices=("A", "B"), required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--broken", action="append", metavar="FRAME:LINES",
                     help="replace the broken frames of sequence.json")
    run.set_defaults(handler=command_run)

    pictures = commands.add_parser("pictures", help="write the six pictures of one frame")
    pictures.add_argument("--seq", required=True)
    pictures.add_argument("--frame", type=int, required=True)
    pictures.add_argument("--out", required=True)
    pictures.set_defaults(handler=command_pictures)

    steps = commands.add_parser("steps", help="write every step's result for one frame pair")
    steps.add_argument("--seq", required=True)
    steps.add_argument("--frame", type=int, required=True)
    steps.add_argument("--reference", type=int, required=True)
    steps.add_argument("--out", required=True)
    steps.set_defaults(handler=command_steps)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
