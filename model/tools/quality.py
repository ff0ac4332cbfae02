#!/usr/bin/python3
# Lower-rung search quality

import argparse
import json
import multiprocessing
import os
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from memodel import FrameControl, Geometry, build_pictures, search_frame  # noqa: E402
from memodel.search import COARSE_BIAS  # noqa: E402
from memodel.sequence import broken_lines, load_sequence, verify_hashes  # noqa: E402

MANIFEST = ROOT / "tests" / "cases" / "full" / "manifest.json"
LIMIT = 1.03

PICTURES = {}
RECIPES = {}
SIZE = []
RULE = {}


def run(command, **options):
    print("$ " + " ".join(str(part) for part in command), flush=True)
    result = subprocess.run(command, **options)
    if result.returncode:
        sys.exit(f"FAIL: {command[0]} ended with status {result.returncode}")


def search_range(rung):
    return (256 * rung.numerator + rung.denominator) // (2 * rung.denominator)


def load_pictures(folder):
    description, frames = load_sequence(folder)
    geometry = Geometry(description["width"], description["height"])
    return (description["name"], [build_pictures(frame, geometry) for frame in frames],
            broken_lines(description), description["recipe"])


def shared_search(task):
    name, frame, reference = task
    geometry = Geometry(*SIZE)
    steps = search_frame(PICTURES[name][frame], PICTURES[name][reference], geometry, **RULE)
    extra = {number: steps[number]["extra"] for number in range(4) if "extra" in steps[number]}
    return name, frame, {number: steps[number]["sad"].astype(np.int64) for number in geometry.rungs}, extra


def reference_position(camera, reference_camera, axis, position, size):
    # invert the generator, which shows pixel p at 256·c + 128·size + 128·(2p + 1 − size)·scale / 65536
    shift = 2 * (camera[axis] - reference_camera[axis]) * 65536
    return ((shift + (2 * position + 1 - size) * camera[2]) / reference_camera[2] + size - 1) / 2


def matched_blocks(recipe, frame, reference, rung, geometry):
    scenes = recipe.get("scenes")
    if scenes and scenes[frame] != scenes[reference]:
        return np.zeros((rung.block_rows, rung.block_columns), dtype=bool)

    # follow the first and last pixel of each block back into the reference
    camera, reference_camera = recipe["camera"][frame], recipe["camera"][reference]
    scale = rung.numerator / rung.denominator
    inside = []
    for axis, top_size, active, count in ((0, geometry.top_w, rung.width, rung.block_columns),
                                          (1, geometry.top_h, rung.active_height, rung.block_rows)):
        first = np.arange(count) * 16
        ends = [(reference_position(camera, reference_camera, axis, (pixel + 0.5) / scale - 0.5, top_size)
                 + 0.5) * scale - 0.5 for pixel in (first, first + 15)]
        inside.append((first + 15 < active) & (np.floor(ends[0]) >= 0) & (np.ceil(ends[1]) <= active - 1))
    return inside[1][:, None] & inside[0][None, :]


def independent_search(task):
    name, frame, reference, number, dy_first, dy_last, reach = task
    current = PICTURES[name][frame][number].astype(np.int16)
    height, width = current.shape
    rows, columns = height // 16, width // 16

    # pad the reference so every shift is a slice
    padded = np.zeros((height + 2 * reach, width + 2 * reach), dtype=np.int16)
    padded[reach:reach + height, reach:reach + width] = PICTURES[name][reference][number]
    row_origin = np.arange(rows) * 16
    column_origin = np.arange(columns) * 16
    best = np.full((rows, columns), np.iinfo(np.int32).max, dtype=np.int32)
    difference = np.empty((height, width), dtype=np.int16)

    for dy in range(dy_first, dy_last + 1):
        rows_inside = (row_origin + dy >= 0) & (row_origin + dy + 16 <= height)
        band = padded[reach + dy:reach + dy + height]
        for dx in range(-reach, reach + 1):
            inside = rows_inside[:, None] & ((column_origin + dx >= 0) & (column_origin + dx + 16 <= width))
            np.subtract(current, band[:, reach + dx:reach + dx + width], out=difference)
            np.abs(difference, out=difference)
            sad = difference.reshape(height, columns, 16).sum(axis=-1, dtype=np.int16)
            sad = sad.reshape(rows, 16, columns).sum(axis=1, dtype=np.int32)
            np.minimum(best, np.where(inside, sad, best), out=best)
    return name, frame, number, best


def frame_pairs(count, broken):
    control = FrameControl()
    pairs = []
    for frame in range(count):
        _, _, reference = control.start()
        if reference is not None and frame not in broken:
            pairs.append((frame, reference))
        control.finish(frame, frame not in broken)
    return pairs


def short_commit():
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def ratio_text(shared, independent):
    if independent:
        return f"{shared / independent:.4f}"
    return "1.0000" if shared == 0 else "inf"


def worst_share(shared, independent):
    excess = np.sort(np.clip(shared - independent, 0, None).ravel())[::-1]
    total = excess.sum()
    return excess[:max(1, excess.size // 10)].sum() / total if total else 0.0


def rule_text(rule):
    parts = []
    if rule.get("coarse_bias", COARSE_BIAS) != COARSE_BIAS:
        parts.append(f"coarse bias λ = {rule['coarse_bias']}")
    if rule.get("overlap_centres"):
        parts.append("overlap candidates on the lower rungs")
    if rule.get("neighbour_candidates"):
        parts.append("row-above candidates in the full step")
    return ", ".join(parts) or "product rule"


def write_record(path, title, rows, frame_rows, extra_rows, seconds, jobs):
    lines = [f"# Lower-rung search quality at {title}", ""]
    lines += [
        "The shared search (coarse, mid and full steps on the top rung, then the broadcast and the "
        "±4 step on each lower rung) is compared with an independent exhaustive search of each "
        "lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). "
        "The independent search skips candidates that leave the stored picture and takes the "
        "smallest 16×16 SAD of every block. Both totals run over every clean frame that has a "
        "reference. A rung passes when the shared total is at most 3% "
        "above the independent one.", "",
        f"The run took {seconds / 60:.1f} minutes on {jobs} processes, after the frames were "
        "checked against the SHA-256 hashes of the frozen manifest. Worst 10% gives the "
        "part of the excess SAD that falls on the worst tenth of the blocks. Border blocks are "
        "those whose true match (found by following the camera of the sequence's recipe) leaves "
        "the active picture, so that both searches can only find chance matches there, and a scene "
        "cut makes every block of its frame a border block. The last two columns split the excess "
        "between the border blocks and the others, in percent of the independent total, so they "
        "add up to the ratio minus one.", "",
        "| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% "
        "| Border blocks | Excess on them | Excess elsewhere |",
        "|---|---|---|---|---|---|---|---|---|---|"]
    for name, rung, shared, independent, share, border, inner_shared, inner_independent in rows:
        verdict = "pass" if shared <= LIMIT * independent else "FAIL"
        split = "| - | - |"
        if independent:
            inner = inner_shared - inner_independent
            split = f"| {100 * (shared - independent - inner) / independent:.2f}% | {100 * inner / independent:.2f}% |"
        lines.append(f"| {name} | {rung} | {shared:,} | {independent:,} | {ratio_text(shared, independent)} "
                     f"| {verdict} | {100 * share:.0f}% | {border[0]:,} of {border[1]:,} {split}")
    if extra_rows:
        lines += ["", "Extra single candidates that were evaluated after duplicates were skipped:", "",
                  "| Rung | Jobs | Mean a job | Jobs with one or more | Most in one frame |",
                  "|---|---|---|---|---|"]
        for rung, jobs_total, mean, share, most in extra_rows:
            lines.append(f"| {rung} | {jobs_total:,} | {mean:.3f} | {100 * share:.1f}% | {most:,} |")
    lines += ["", "Per frame:", "",
              "| Sequence | Frame | Rung | Shared | Independent | Ratio |", "|---|---|---|---|---|---|"]
    for name, frame, rung, shared, independent in frame_rows:
        lines.append(f"| {name} | {frame} | {rung} | {shared:,} | {independent:,} "
                     f"| {ratio_text(shared, independent)} |")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the shared search with an exhaustive one.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "quality")
    parser.add_argument("--jobs", type=int, default=14)
    parser.add_argument("--out", type=Path, default=ROOT / "runs")
    parser.add_argument("--manifest", type=Path, default=MANIFEST)
    parser.add_argument("--coarse-bias", type=int, default=COARSE_BIAS,
                        help="λ of the coarse cost SAD + λ·distance")
    parser.add_argument("--overlap-centres", action="store_true",
                        help="add the vectors of the other covered top blocks to each lower-rung job")
    parser.add_argument("--neighbour-candidates", action="store_true",
                        help="add the full-step vectors of the row above to each full job")
    parser.add_argument("--attempt", help="suffix of the record name")
    arguments = parser.parse_args()
    RULE.update(coarse_bias=arguments.coarse_bias, overlap_centres=arguments.overlap_centres,
                neighbour_candidates=arguments.neighbour_candidates)
    print(f"search rule: {rule_text(RULE)}", flush=True)
    started = time.time()
    cases = arguments.build / arguments.manifest.parent.name

    # regenerate the frozen set and check it
    manifest = json.loads(arguments.manifest.read_text())
    names = [entry["name"] for entry in manifest["sequences"]]
    SIZE[:] = manifest["width"], manifest["height"]
    if any(verify_hashes(cases / entry["name"], entry["sha256"]) for entry in manifest["sequences"]):
        run([sys.executable, str(ROOT / "model" / "tools" / "gen_sequences.py"),
             "--from-manifest", str(arguments.manifest), "--out", str(cases)])
    if arguments.manifest.resolve() == MANIFEST:
        run([sys.executable, "-m", "pytest", "-q", "-m", "full", str(ROOT / "tests" / "model" / "test_cases.py")],
            env=dict(os.environ, ME_FULL_CASES=str(cases)), cwd=ROOT)

    # build every picture once
    broken = {}
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.jobs) as pool:
        for name, pictures, lines, recipe in pool.imap_unordered(load_pictures, [cases / name for name in names]):
            PICTURES[name] = pictures
            broken[name] = lines
            RECIPES[name] = recipe
            print(f"pictures of {name} built", flush=True)

    geometry = Geometry(*SIZE)
    shared_tasks, independent_tasks = [], []
    for name in names:
        for frame, reference in frame_pairs(len(PICTURES[name]), broken[name]):
            shared_tasks.append((name, frame, reference))
            for number, rung in geometry.rungs.items():
                reach = search_range(rung)
                for first in range(-reach, reach + 1, 8):
                    independent_tasks.append((name, frame, reference, number, first,
                                              min(first + 7, reach), reach))
    print(f"{len(shared_tasks)} frame pairs, {len(independent_tasks)} exhaustive search slices", flush=True)

    # run both searches on the same pool
    shared, independent, extra = {}, {}, {}
    with context.Pool(arguments.jobs) as pool:
        pending = pool.map_async(shared_search, shared_tasks)
        for done, (name, frame, number, best) in enumerate(
                pool.imap_unordered(independent_search, independent_tasks), 1):
            key = (name, frame, number)
            independent[key] = best if key not in independent else np.minimum(independent[key], best)
            if done % 100 == 0 or done == len(independent_tasks):
                print(f"exhaustive slices {done}/{len(independent_tasks)}", flush=True)
        for name, frame, totals, counts in pending.get():
            for number, total in totals.items():
                shared[(name, frame, number)] = total
            for number, count in counts.items():
                extra[(name, frame, number)] = count

    rows, frame_rows, failures = [], [], 0
    for name in names:
        for number in geometry.rungs:
            keys = sorted(key for key in shared if key[0] == name and key[2] == number)
            shared_blocks = np.concatenate([shared[key].ravel() for key in keys])
            independent_blocks = np.concatenate([independent[key].ravel() for key in keys])
            shared_total, independent_total = int(shared_blocks.sum()), int(independent_blocks.sum())
            references = dict(frame_pairs(len(PICTURES[name]), broken[name]))
            matched = np.concatenate([matched_blocks(RECIPES[name], key[1], references[key[1]],
                                                     geometry.rungs[number], geometry).ravel() for key in keys])
            rows.append((name, number, shared_total, independent_total,
                         worst_share(shared_blocks, independent_blocks),
                         (int((~matched).sum()), matched.size),
                         int(shared_blocks[matched].sum()), int(independent_blocks[matched].sum())))
            failures += shared_total > LIMIT * independent_total
            frame_rows += [(name, key[1], number, int(shared[key].sum()), int(independent[key].sum()))
                           for key in keys]
            print(f"{name} rung {number}: shared {shared_total} independent {independent_total} "
                  f"ratio {ratio_text(shared_total, independent_total)}", flush=True)

    extra_rows = []
    for number in range(4):
        counts = [extra[key] for key in sorted(extra) if key[2] == number]
        if counts:
            every = np.concatenate([count.ravel() for count in counts])
            extra_rows.append((number, every.size, every.mean(), (every > 0).mean(),
                               max(int(count.sum()) for count in counts)))

    commit = short_commit()
    arguments.out.mkdir(parents=True, exist_ok=True)
    suffix = f"-{arguments.attempt}" if arguments.attempt else ""
    path = arguments.out / f"quality-{commit}{suffix}.md"
    title = f"{commit}, {rule_text(RULE)}" if RULE != {"coarse_bias": COARSE_BIAS, "overlap_centres": False,
                                                        "neighbour_candidates": False} else commit
    write_record(path, title, rows, frame_rows, extra_rows, time.time() - started, arguments.jobs)
    print(f"record written to {path}, {failures} of {len(rows)} rungs above {LIMIT:.2f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
