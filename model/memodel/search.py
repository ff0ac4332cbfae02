# Coarse and refinement steps

import numpy as np

COARSE_RANGE = 32
REFINE_RANGE = 4
COARSE_BIAS = 2
INVALID_SAD = 0x7FFF
SQUARE = (2 * REFINE_RANGE + 1) ** 2
SKIPPED = np.iinfo(np.int64).max


def coarse_sads(current, reference):
    height, width = current.shape
    rows, columns = height // 4, width // 4
    span = 2 * COARSE_RANGE + 1

    # pad the reference so every shift is a slice
    padded = np.zeros((height + 2 * COARSE_RANGE, width + 2 * COARSE_RANGE), dtype=np.int16)
    padded[COARSE_RANGE:COARSE_RANGE + height, COARSE_RANGE:COARSE_RANGE + width] = reference
    current = current.astype(np.int16)
    row_origin = np.arange(rows) * 4
    column_origin = np.arange(columns) * 4

    sads = np.empty((span, span, rows, columns), dtype=np.int16)
    for y_index in range(span):
        dy = y_index - COARSE_RANGE
        rows_inside = (row_origin + dy >= 0) & (row_origin + dy + 4 <= height)
        band = padded[y_index:y_index + height]
        for x_index in range(span):
            dx = x_index - COARSE_RANGE
            columns_inside = (column_origin + dx >= 0) & (column_origin + dx + 4 <= width)
            difference = np.abs(current - band[:, x_index:x_index + width])
            block = difference.reshape(rows, 4, columns, 4).sum(axis=(1, 3), dtype=np.int16)
            block[~(rows_inside[:, None] & columns_inside[None, :])] = INVALID_SAD
            sads[y_index, x_index] = block
    return sads.reshape(span * span, rows, columns)


def coarse_search(current, reference, bias=COARSE_BIAS):
    sads = coarse_sads(current, reference)
    candidates, rows, columns = sads.shape
    span = 2 * COARSE_RANGE + 1
    raster = np.arange(candidates)
    dx = raster % span - COARSE_RANGE
    dy = raster // span - COARSE_RANGE

    vx = np.zeros((rows, columns), dtype=np.int32)
    vy = np.zeros((rows, columns), dtype=np.int32)
    sad = np.zeros((rows, columns), dtype=np.int32)
    predictor_x = np.zeros(columns, dtype=np.int64)
    predictor_y = np.zeros(columns, dtype=np.int64)

    # pick each block row after the one above, whose vectors are the predictors
    for row in range(rows):
        distance = np.abs(dx[:, None] - predictor_x) + np.abs(dy[:, None] - predictor_y)
        row_sads = sads[:, row, :].astype(np.int64)

        # keep skipped candidates above every real cost
        cost = np.where(row_sads == INVALID_SAD, 1 << 30, row_sads + bias * distance)
        key = (cost << 21) | (distance << 13) | raster[:, None]
        winner = np.argmin(key, axis=0)
        vx[row], vy[row] = dx[winner], dy[winner]
        sad[row] = sads[winner, row, np.arange(columns)]
        predictor_x, predictor_y = vx[row].astype(np.int64), vy[row].astype(np.int64)
    return {"vx": vx, "vy": vy, "sad": sad}


def clamp_centre(centre, origin, size, block):
    low = REFINE_RANGE - origin
    high = size - block - REFINE_RANGE - origin
    if np.any(low > high):
        raise ValueError(f"picture of {size} is too small for {block}-pixel blocks")
    return np.clip(centre, low, high)


def refine(current, reference, block, centre_x, centre_y, quadrants=False, extra=None, rows=None):
    height, width = reference.shape
    rows = np.arange(height // block) if rows is None else np.arange(rows.start, rows.stop)
    columns = width // block
    count = rows.size
    span = block + 2 * REFINE_RANGE
    origin_x = (np.arange(columns) * block)[None, :]
    origin_y = (rows * block)[:, None]
    centre_x = np.asarray(centre_x, dtype=np.int64)
    centre_y = np.asarray(centre_y, dtype=np.int64)

    # clamp the centre so all 81 candidates are inside
    clamped_x = clamp_centre(centre_x, origin_x, width, block)
    clamped_y = clamp_centre(centre_y, origin_y, height, block)

    # gather the search window of every block
    window_x = origin_x + clamped_x - REFINE_RANGE
    window_y = origin_y + clamped_y - REFINE_RANGE
    offsets = np.arange(span)
    windows = reference.astype(np.int16)[
        window_y[:, :, None, None] + offsets[:, None],
        window_x[:, :, None, None] + offsets[None, :]]
    blocks = current[block * rows[0]:block * (rows[-1] + 1)].astype(np.int16)
    blocks = blocks.reshape(count, block, columns, block).transpose(0, 2, 1, 3)

    keys, quadrant_keys = [], []
    candidate_x, candidate_y = [], []
    half = block // 2

    def evaluate(difference, vector_x, vector_y, raster, valid=True):
        difference = difference.astype(np.int64)
        valid = np.broadcast_to(valid, (count, columns))
        distance = np.abs(vector_x - centre_x) + np.abs(vector_y - centre_y)
        tail = (distance << 8) | raster
        keys.append(np.where(valid, (difference.sum(axis=(2, 3)) << 30) | tail, SKIPPED))
        candidate_x.append(vector_x)
        candidate_y.append(vector_y)
        if quadrants:
            parts = difference.reshape(count, columns, 2, half, 2, half).sum(axis=(3, 5)).reshape(count, columns, 4)
            quadrant_keys.append(np.where(valid[..., None], (parts << 30) | tail[..., None], SKIPPED))

    for oy in range(-REFINE_RANGE, REFINE_RANGE + 1):
        for ox in range(-REFINE_RANGE, REFINE_RANGE + 1):
            y0, x0 = oy + REFINE_RANGE, ox + REFINE_RANGE
            evaluate(np.abs(windows[:, :, y0:y0 + block, x0:x0 + block] - blocks),
                     clamped_x + ox, clamped_y + oy, y0 * 9 + x0)

    result = {"cx": centre_x, "cy": centre_y, "ccx": clamped_x, "ccy": clamped_y}
    if extra is not None:
        result["extra"] = single_candidates(reference, block, blocks, origin_x, origin_y,
                                            clamped_x, clamped_y, extra, evaluate)

    candidate_x, candidate_y = np.stack(candidate_x), np.stack(candidate_y)
    result.update(decode_winner(np.min(keys, axis=0), candidate_x, candidate_y))
    if quadrants:
        winners = decode_winner(np.min(quadrant_keys, axis=0),
                                candidate_x[..., None], candidate_y[..., None])
        result.update({"q" + name: value for name, value in winners.items()})
    return result


def single_candidates(reference, block, blocks, origin_x, origin_y, clamped_x, clamped_y, extra, evaluate):
    height, width = reference.shape
    extra_x, extra_y, present = (np.asarray(part) for part in extra)
    offsets = np.arange(block)
    taken_x, taken_y, taken = [], [], []
    evaluated = np.zeros(clamped_x.shape, dtype=np.int64)

    for index in range(extra_x.shape[-1]):
        # clamp so the reference block stays inside the picture
        vector_x = np.clip(extra_x[..., index], -origin_x, width - block - origin_x)
        vector_y = np.clip(extra_y[..., index], -origin_y, height - block - origin_y)

        # skip a vector already in the square or taken before
        fresh = present[..., index].astype(bool)
        fresh &= (np.abs(vector_x - clamped_x) > REFINE_RANGE) | (np.abs(vector_y - clamped_y) > REFINE_RANGE)
        for earlier_x, earlier_y, earlier in zip(taken_x, taken_y, taken):
            fresh &= ~(earlier & (vector_x == earlier_x) & (vector_y == earlier_y))
        taken_x.append(vector_x)
        taken_y.append(vector_y)
        taken.append(fresh)
        evaluated += fresh

        pixels = reference.astype(np.int16)[
            (origin_y + vector_y)[:, :, None, None] + offsets[:, None],
            (origin_x + vector_x)[:, :, None, None] + offsets[None, :]]
        evaluate(np.abs(pixels - blocks), vector_x, vector_y, SQUARE + index, fresh)
    return evaluated


def decode_winner(key, candidate_x, candidate_y):
    raster = key & 0xFF
    return {"vx": np.take_along_axis(candidate_x, raster[None], axis=0)[0],
            "vy": np.take_along_axis(candidate_y, raster[None], axis=0)[0],
            "sad": key >> 30}


def source_block(index, numerator, denominator, count):
    return np.minimum((16 * np.asarray(index) + 8) * denominator // (16 * numerator), count - 1)


def covered_blocks(index, numerator, denominator, count):
    index = np.asarray(index)
    first = np.minimum(index * denominator // numerator, count - 1)
    last = np.minimum(((16 * index + 16) * denominator // numerator - 1) // 16, count - 1)
    return first, last


def scale_vector(value, numerator, denominator):
    value = np.asarray(value, dtype=np.int64)
    magnitude = (2 * np.abs(value) * numerator + denominator) // (2 * denominator)
    return np.sign(value) * magnitude


def overlap_sources(rung, geometry):
    n, d = rung.numerator, rung.denominator
    columns, rows = np.arange(rung.block_columns), np.arange(rung.block_rows)
    primary_x = source_block(columns, n, d, geometry.block_columns)[None, :]
    primary_y = source_block(rows, n, d, geometry.block_rows)[:, None]
    first_x, last_x = covered_blocks(columns, n, d, geometry.block_columns)
    first_y, last_y = covered_blocks(rows, n, d, geometry.block_rows)

    # take the corners of the covered top blocks, so a 360p block (3x3) adds at most four
    sources = []
    for y in (first_y[:, None], last_y[:, None]):
        for x in (first_x[None, :], last_x[None, :]):
            x, y = np.broadcast_arrays(x, y)
            sources.append((x, y, (x != primary_x) | (y != primary_y)))
    return sources


def full_step(current, reference, centre_x, centre_y, quadrants, neighbours):
    if not neighbours:
        return refine(current, reference, 16, centre_x, centre_y, quadrants)

    # add the final vectors of the row above, one block row at a time
    rows, columns = centre_x.shape
    present = np.ones((1, columns, 3), dtype=bool)
    present[0, 0, 0] = present[0, -1, 2] = False
    above_x = above_y = np.zeros((1, columns), dtype=np.int64)
    parts = []
    for row in range(rows):
        extra_x = np.stack([np.roll(above_x, 1, axis=1), above_x, np.roll(above_x, -1, axis=1)], axis=-1)
        extra_y = np.stack([np.roll(above_y, 1, axis=1), above_y, np.roll(above_y, -1, axis=1)], axis=-1)
        part = refine(current, reference, 16, centre_x[row:row + 1], centre_y[row:row + 1], quadrants,
                      (extra_x, extra_y, present & (row > 0)), range(row, row + 1))
        above_x, above_y = part["vx"], part["vy"]
        parts.append(part)
    return {name: np.concatenate([part[name] for part in parts]) for name in parts[0]}


def search_frame(current, reference, geometry, quadrants=False, coarse_bias=COARSE_BIAS, overlap_centres=False,
                 neighbour_candidates=False):
    coarse = coarse_search(current["l2"], reference["l2"], coarse_bias)
    mid = refine(current["l1"], reference["l1"], 8, 2 * coarse["vx"], 2 * coarse["vy"])
    full = full_step(current["top"], reference["top"], 2 * mid["vx"], 2 * mid["vy"], quadrants,
                     neighbour_candidates)
    steps = {"coarse": coarse, "mid": mid, 0: full}

    # broadcast the full-step vectors to the lower rungs
    for number, rung in geometry.rungs.items():
        n, d = rung.numerator, rung.denominator
        source_x = source_block(np.arange(rung.block_columns), n, d, geometry.block_columns)
        source_y = source_block(np.arange(rung.block_rows), n, d, geometry.block_rows)
        top_x = full["vx"][source_y[:, None], source_x[None, :]]
        top_y = full["vy"][source_y[:, None], source_x[None, :]]
        # add the other covered top blocks as single candidates
        extra = None
        if overlap_centres:
            sources = overlap_sources(rung, geometry)
            extra = [np.stack([scale_vector(full[name][y, x], n, d) for x, y, _ in sources], axis=-1)
                     for name in ("vx", "vy")]
            extra.append(np.stack([present for _, _, present in sources], axis=-1))
        steps[number] = refine(current[number], reference[number], 16,
                               scale_vector(top_x, n, d), scale_vector(top_y, n, d), quadrants, extra)
    return steps
