# Error bits of search results

import numpy as np

from .records import ERROR_NO_DATA, ERROR_PARITY, pack_vectors
from .search import COARSE_RANGE, refine, source_block

BEAT_PIXELS = 8


def coarse_errors(geometry, parity_beats, no_data_beats):
    # beats of eight L2 pixels, one row per L2 line, marked where the read had the error
    parity_beats = np.asarray(parity_beats, dtype=bool)
    no_data_beats = np.asarray(no_data_beats, dtype=bool)
    shape = (geometry.l2_h, geometry.l2_w // BEAT_PIXELS)
    if parity_beats.shape != shape or no_data_beats.shape != shape:
        raise ValueError(f"beat maps must be {shape}")

    bits = np.zeros((geometry.block_rows, geometry.block_columns), dtype=np.int64)
    for row in range(geometry.block_rows):
        top = max(0, 4 * row - COARSE_RANGE)
        bottom = min(geometry.l2_h - 1, 4 * row + 3 + COARSE_RANGE)
        for column in range(geometry.block_columns):
            first = max(0, 4 * column - COARSE_RANGE) // BEAT_PIXELS
            last = min(geometry.l2_w - 1, 4 * column + 3 + COARSE_RANGE) // BEAT_PIXELS
            area = np.s_[top:bottom + 1, first:last + 1]
            bits[row, column] = (ERROR_PARITY * parity_beats[area].any()
                                 | ERROR_NO_DATA * no_data_beats[area].any())

        # the block above gives the predictor
        if row:
            bits[row] |= bits[row - 1]
    return bits


def chain_errors(geometry, coarse, own=None):
    # own bits of each step's reads: "mid" and "full" on the top-rung grid, 1 to 3 on each rung's grid
    own = own or {}
    top_shape = (geometry.block_rows, geometry.block_columns)
    mid_own = np.asarray(own.get("mid", np.zeros(top_shape, dtype=np.int64)))
    full_own = np.asarray(own.get("full", np.zeros(top_shape, dtype=np.int64)))

    # A step without data leaves no records, and the steps after it inherit its no-data bit.
    coarse = np.asarray(coarse)
    mid = coarse | mid_own
    full = mid | full_own
    bits = {"mid": coarse | (mid_own & ERROR_PARITY), 0: mid | (full_own & ERROR_PARITY)}
    sent = {0: ((mid_own | full_own) & ERROR_NO_DATA) == 0}

    for number, rung in geometry.rungs.items():
        n, d = rung.numerator, rung.denominator
        rung_own = np.asarray(own.get(number, np.zeros((rung.block_rows, rung.block_columns), dtype=np.int64)))
        source_x = source_block(np.arange(rung.block_columns), n, d, geometry.block_columns)
        source_y = source_block(np.arange(rung.block_rows), n, d, geometry.block_rows)
        bits[number] = full[source_y[:, None], source_x[None, :]] | (rung_own & ERROR_PARITY)
        sent[number] = (rung_own & ERROR_NO_DATA) == 0
    return bits, sent


def blocks_without_source(geometry, sent):
    # A full result with the no-data bit counts as none, like a full step skipped after its mid step.
    # Its lower-rung blocks are then searched around (0, 0), so no vector from a blank window is passed on.
    maps = {}
    for number, rung in geometry.rungs.items():
        n, d = rung.numerator, rung.denominator
        source_x = source_block(np.arange(rung.block_columns), n, d, geometry.block_columns)
        source_y = source_block(np.arange(rung.block_rows), n, d, geometry.block_rows)
        maps[number] = ~np.asarray(sent[0], dtype=bool)[source_y[:, None], source_x[None, :]]
    return maps


def no_source_records(number, current, reference, no_source, variant):
    # no_source: the blocks of rung number whose source block has no full result, on the rung's block grid
    no_source = np.asarray(no_source, dtype=bool)
    shape = (reference.shape[0] // 16, reference.shape[1] // 16)
    if no_source.shape != shape:
        raise ValueError(f"block map must be {shape}")

    # search around (0, 0), because the source block has no vector to broadcast
    zero = np.zeros(shape, dtype=np.int64)
    result = refine(current, reference, 16, zero, zero, quadrants=variant == "B")

    # pack each block's records with the no-data bit, quadrant records after the 16x16 one
    records = {}
    for row, column in zip(*np.nonzero(no_source)):
        words = [pack_vectors(number, 0, 0, row, column, result["vx"][row, column], result["vy"][row, column],
                              result["sad"][row, column], ERROR_NO_DATA)]
        if variant == "B":
            words += [pack_vectors(number, 1, quadrant, row, column, result["qvx"][row, column, quadrant],
                                   result["qvy"][row, column, quadrant], result["qsad"][row, column, quadrant],
                                   ERROR_NO_DATA) for quadrant in range(4)]
        records[(int(row), int(column))] = [int(word) for word in words]
    return records
