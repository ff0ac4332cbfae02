#!/usr/bin/python3
# Coarse bias statistics

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from memodel import Geometry, build_pictures  # noqa: E402
from memodel.search import COARSE_RANGE, INVALID_SAD, coarse_sads  # noqa: E402
from memodel.sequence import load_sequence  # noqa: E402

SPAN = 2 * COARSE_RANGE + 1
MARGIN = COARSE_RANGE // 4 + 1


def l2_pair(folder, frame):
    description, frames = load_sequence(folder)
    geometry = Geometry(description["width"], description["height"])
    camera = description["recipe"]["camera"]
    if camera[frame][2] != camera[frame - 1][2]:
        sys.exit(f"FAIL: {folder.name} frame {frame} is not a pan")
    motion = [(camera[frame][axis] - camera[frame - 1][axis]) / 4 for axis in (0, 1)]
    pictures = [build_pictures(frames[index], geometry)["l2"] for index in (frame, frame - 1)]
    return pictures, motion


def percentiles(values):
    return " ".join(f"p{share} {np.percentile(values, share):6.2f}" for share in (10, 25, 50, 75, 90))


def main():
    parser = argparse.ArgumentParser(description="Measure the SAD margins that bound the coarse bias.")
    parser.add_argument("--cases", type=Path, default=ROOT / "build" / "quality" / "full")
    parser.add_argument("--pair", action="append", metavar="SEQUENCE:FRAME",
                        help="pan to measure against its previous frame")
    arguments = parser.parse_args()
    pairs = arguments.pair or ["pan_slow:1", "pan_slow:2", "pan_fast:1", "noise:1"]

    for entry in pairs:
        name, frame = entry.split(":")
        folder = arguments.cases / name
        if not (folder / "sequence.json").exists():
            sys.exit(f"FAIL: {folder} holds no sequence")
        (current, reference), motion = l2_pair(folder, int(frame))
        print(f"{name} frame {frame}: L2 motion ({motion[0]}, {motion[1]})", flush=True)

        # cost every candidate of the inner blocks, whose whole range is inside
        sads = coarse_sads(current, reference).astype(np.int64)
        sads = sads[:, MARGIN:-MARGIN, MARGIN:-MARGIN].reshape(SPAN * SPAN, -1)
        if (sads == INVALID_SAD).any():
            sys.exit("FAIL: an inner block has a candidate outside the picture")
        raster = np.arange(SPAN * SPAN)
        dx, dy = raster % SPAN - COARSE_RANGE, raster // SPAN - COARSE_RANGE

        # take the best of the integer candidates around the motion as the true match
        near = [(x, y) for x in sorted({int(np.floor(motion[0])), int(np.ceil(motion[0]))})
                for y in sorted({int(np.floor(motion[1])), int(np.ceil(motion[1]))})]
        near_index = np.array([(y + COARSE_RANGE) * SPAN + x + COARSE_RANGE for x, y in near])
        true_index = near_index[np.argmin(sads[near_index], axis=0)]
        blocks = np.arange(sads.shape[1])
        true_sad = sads[true_index, blocks]
        winner = np.argmin(sads, axis=0)
        winner_sad = sads[winner, blocks]

        # A chance winner more than 2 L2 pixels off cannot be recovered by the mid and full steps.
        off = np.abs(dx[winner] - dx[true_index]) + np.abs(dy[winner] - dy[true_index])
        chance = off > 2
        print(f"  chance winners: {chance.sum()} of {chance.size} blocks")
        if chance.any():
            needed = (true_sad - winner_sad + 1)[chance] / off[chance]
            print(f"  median distance {np.median(off[chance]):.0f}, bias needed to beat them with the "
                  f"predictor on the motion: {percentiles(needed)}")
            print("  share removed by bias 1, 2, 3, 4: "
                  + ", ".join(f"{100 * (needed <= bias).mean():.1f}%" for bias in (1, 2, 3, 4)))

        # find the largest bias at which the motion still wins against a zero predictor
        distance = np.abs(dx) + np.abs(dy)
        true_distance = distance[true_index]
        closer = distance[:, None] < true_distance[None, :]
        slope = (sads - true_sad) / np.maximum(true_distance[None, :] - distance[:, None], 1)
        allowed = np.where(closer, slope, np.inf).min(axis=0)
        moving = true_distance >= 4
        if moving.any():
            print(f"  bias allowed with a zero predictor, true match {np.median(true_distance):.0f} away: "
                  f"{percentiles(allowed[moving])}")

        # report the plain SAD slope around the true match of textured blocks
        spread = np.ptp(current.reshape(current.shape[0] // 4, 4, -1, 4).transpose(0, 2, 1, 3)
                        [MARGIN:-MARGIN, MARGIN:-MARGIN].reshape(-1, 16), axis=1)
        textured = spread >= np.median(spread)
        away = raster[:, None] != true_index[None, :]
        error = np.abs(dx[:, None] - dx[true_index]) + np.abs(dy[:, None] - dy[true_index])
        increase = np.where(away, (sads - true_sad) / np.maximum(error, 1), np.nan)[:, textured]
        single = np.where(error[:, textured] == 1, increase, np.nan)
        print(f"  SAD increase a pixel of error on textured blocks: median {np.nanmedian(single):.1f} "
              f"at 1 pixel, {np.nanmedian(increase):.1f} over the range")


if __name__ == "__main__":
    main()
