#!/usr/bin/python3
# Expected records of a test set

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from memodel import Geometry, run_frames  # noqa: E402
from memodel.records import format_words  # noqa: E402
from memodel.sequence import broken_lines, load_sequence  # noqa: E402


def expected_texts(folder):
    description, frames = load_sequence(folder)
    geometry = Geometry(description["width"], description["height"])
    streams = run_frames(frames, geometry, ("A", "B"), broken_lines(description))
    return {variant: "".join(format_words(words) for words in stream)
            for variant, stream in streams.items()}


def main():
    parser = argparse.ArgumentParser(description="Write or check expected_A.hex and expected_B.hex.")
    parser.add_argument("--cases", type=Path, required=True, help="folder of sequence folders")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    arguments = parser.parse_args()

    folders = sorted(path.parent for path in arguments.cases.glob("*/sequence.json"))
    if not folders:
        print(f"FAIL: no sequence.json under {arguments.cases}")
        sys.exit(1)

    failures = 0
    for folder in folders:
        for variant, text in expected_texts(folder).items():
            path = folder / f"expected_{variant}.hex"
            if arguments.check:
                same = path.exists() and path.read_text() == text
                failures += not same
                print(f"{path}: {'matches' if same else 'DIFFERS'}", flush=True)
            else:
                path.write_text(text)
                print(f"{path}: {text.count(chr(10))} records", flush=True)
    if failures:
        print(f"FAIL: {failures} expected files differ from the model")
        sys.exit(1)


if __name__ == "__main__":
    main()
