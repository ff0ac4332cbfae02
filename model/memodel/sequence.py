# Sequence files

import hashlib
import json
from pathlib import Path

import numpy as np

HEX_DIGITS = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)
LINE_TABLE = np.stack([HEX_DIGITS[(np.arange(1024) >> shift) & 0xF] for shift in (8, 4, 0)]
                      + [np.full(1024, ord("\n"), dtype=np.uint8)], axis=1)


def frame_name(index):
    return f"frame_{index:02d}.hex"


def format_frame(samples):
    return LINE_TABLE[np.asarray(samples, dtype=np.int64).ravel()].tobytes()


def parse_frame(data, width, height):
    count = width * height
    if len(data) == 4 * count and data[3::4] == b"\n" * count:
        text = np.frombuffer(data, dtype=np.uint8).reshape(count, 4)[:, :3]
        digits = np.where(text >= ord("a"), text - ord("a") + 10,
                          np.where(text >= ord("A"), text - ord("A") + 10, text - ord("0")))
        if digits.min() < 0 or digits.max() > 15:
            raise ValueError("frame file holds a character that is not a hex digit")
        values = (digits.astype(np.int32) * [256, 16, 1]).sum(axis=1)
    else:
        values = np.array([int(word, 16) for word in data.split()], dtype=np.int32)
        if values.size != count:
            raise ValueError(f"frame file holds {values.size} samples, expected {count}")
    if values.max(initial=0) > 1023:
        raise ValueError("frame file holds a sample above 10 bits")
    return values.reshape(height, width)


def write_frame(path, samples):
    Path(path).write_bytes(format_frame(samples))


def load_sequence(folder):
    folder = Path(folder)
    description = json.loads((folder / "sequence.json").read_text())
    width, height = description["width"], description["height"]
    frames = [parse_frame((folder / frame_name(index)).read_bytes(), width, height)
              for index in range(description["frames"])]
    return description, frames


def broken_lines(description):
    return {entry["frame"]: entry["lines"] for entry in description.get("broken", [])}


def file_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def verify_hashes(folder, hashes):
    bad = []
    for name, digest in sorted(hashes.items()):
        path = Path(folder) / name
        if not path.exists():
            bad.append(f"{name} missing")
        elif file_hash(path) != digest:
            bad.append(f"{name} changed")
    return bad
