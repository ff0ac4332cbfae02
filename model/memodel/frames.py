# Frame rules and record stream

import numpy as np

from .activity import frame_activity
from .pictures import build_pictures
from .records import FLAG_BROKEN, FLAG_NO_REFERENCE, pack_activity, pack_closing, pack_vectors
from .search import search_frame, source_block


class FrameControl:
    def __init__(self):
        self.number = 0
        self.write_buffer = 0
        self.buffers = [None, None]
        self.previous_clean = False
        self.seen_clean = False

    def start(self):
        if self.number and self.previous_clean:
            self.write_buffer ^= 1
        reference = self.buffers[1 - self.write_buffer] if self.seen_clean else None
        return self.number, self.write_buffer, reference

    def sram_reset(self):
        # Writes still queued for the newest clean frame may be lost, so no earlier frame is a reference.
        self.buffers = [None, None]
        self.previous_clean = False
        self.seen_clean = False

    def finish(self, pictures, clean):
        self.buffers[self.write_buffer] = pictures if clean else None
        self.previous_clean = clean
        self.seen_clean |= clean
        self.number += 1


def available_rows(geometry, lines):
    if lines is None:
        return {number: rung.block_rows for number, rung in geometry.rungs.items()} | {0: geometry.block_rows}

    # A broken frame can only have searched block rows whose lines all arrived.
    done = {0: min(lines // 16, geometry.block_rows)}
    for number, rung in geometry.rungs.items():
        n, d = rung.numerator, rung.denominator
        count = 0
        for row in range(rung.block_rows):
            last_line = 16 * row + 15
            if last_line >= rung.active_height:
                break
            base = ((2 * last_line + 1) * d - n) // (2 * n)
            source_row = source_block(row, n, d, geometry.block_rows)
            if min(base + 3, geometry.top_h - 1) >= lines or source_row >= done[0]:
                break
            count += 1
        done[number] = count
    return done


def block_records(steps, activity, geometry, variant, rows_done, errors=None):
    # errors: each rung's error bits per block, as chain_errors gives them
    words = []
    for rung in range(4):
        result = steps[rung]
        rows = rows_done[rung]
        if rows == 0:
            continue
        columns = result["vx"].shape[1]
        row, column = np.meshgrid(np.arange(rows), np.arange(columns), indexing="ij")
        bits = errors[rung][:rows] if errors else 0
        main = pack_vectors(rung, 0, 0, row, column, result["vx"][:rows],
                            result["vy"][:rows], result["sad"][:rows], bits)
        measure = pack_activity(rung, row, column, activity[rung]["mean"][:rows],
                                activity[rung]["activity"][:rows])
        if variant == "A":
            words.append(np.stack([main, measure], axis=-1).ravel())
            continue

        # put the four quadrant records between the 16x16 record and the activity record
        quadrant = np.broadcast_to(np.arange(4), (rows, columns, 4))
        parts = pack_vectors(rung, 1, quadrant, row[..., None], column[..., None],
                             result["qvx"][:rows], result["qvy"][:rows], result["qsad"][:rows],
                             np.asarray(bits)[..., None] if errors else 0)
        words.append(np.concatenate([main[..., None], parts, measure[..., None]], axis=-1).ravel())
    return [int(word) for part in words for word in part]


def activity_records(activity, rows_done):
    # standalone records of a frame without a reference, in the same block order
    words = []
    for rung in range(4):
        rows = rows_done[rung]
        if rows == 0:
            continue
        columns = activity[rung]["mean"].shape[1]
        row, column = np.meshgrid(np.arange(rows), np.arange(columns), indexing="ij")
        words.append(pack_activity(rung, row, column, activity[rung]["mean"][:rows],
                                   activity[rung]["activity"][:rows]).ravel())
    return [int(word) for part in words for word in part]


def run_frames(frames, geometry, variants=("A",), broken=None, progress=None, sram_resets=None):
    # An SRAM reset breaks the frame it hits after the given number of lines.
    sram_resets = sram_resets or {}
    broken = (broken or {}) | sram_resets
    control = FrameControl()
    output = {variant: [] for variant in variants}
    for samples in frames:
        number, write_buffer, reference = control.start()
        lines = broken.get(number)
        pictures = build_pictures(samples, geometry)
        flags = FLAG_BROKEN if lines is not None else 0

        activity = frame_activity(pictures, geometry)
        rows_done = available_rows(geometry, lines)

        # A frame without a reference sends the activity of its blocks alone.
        if reference is None:
            flags |= FLAG_NO_REFERENCE
            words = activity_records(activity, rows_done)
            for variant in variants:
                output[variant].append(words + [pack_closing(flags, rows_done[0], len(words))])
        else:
            steps = search_frame(pictures, reference, geometry, quadrants="B" in variants)
            for variant in variants:
                words = block_records(steps, activity, geometry, variant, rows_done)
                words.append(pack_closing(flags, rows_done[0], len(words)))
                output[variant].append(words)

        if progress:
            progress(number, write_buffer, flags)
        control.finish(pictures, lines is None)
        if number in sram_resets:
            control.sram_reset()
    return output
