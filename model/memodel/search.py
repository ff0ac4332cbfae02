# Coarse and refinement steps

import numpy as np

COARSE_RANGE = 32
REFINE_RANGE = 4
INVALID_SAD = 0x7FFF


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


def coarse_search(current, reference):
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
        key = (sads[:, row, :].astype(np.int64) << 21) | (distance << 13) | raster[:, None]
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


def refine(current, reference, block, centre_x, centre_y, quadrants=False):
    height, width = reference.shape
    rows, columns = height // block, width // block
    span = block + 2 * REFINE_RANGE
    origin_x = (np.arange(columns) * block)[None, :]
    origin_y = (np.arange(rows) * block)[:, None]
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
    blocks = current.astype(np.int16).reshape(rows, block, columns, block).transpose(0, 2, 1, 3)

    keys, quadrant_keys = [], []
    half = block // 2
    for oy in range(-REFINE_RANGE, REFINE_RANGE + 1):
        for ox in range(-REFINE_RANGE, REFINE_RANGE + 1):
            raster = (oy + REFINE_RANGE) * 9 + ox + REFINE_RANGE
            y0, x0 = oy + REFINE_RANGE, ox + REFINE_RANGE
            difference = np.abs(windows[:, :, y0:y0 + block, x0:x0 + block] - blocks).astype(np.int64)
            distance = np.abs(clamped_x + ox - centre_x) + np.abs(clamped_y + oy - centre_y)
            tail = (distance << 8) | raster
            keys.append((difference.sum(axis=(2, 3)) << 30) | tail)
            if quadrants:
                parts = difference.reshape(rows, columns, 2, half, 2, half).sum(axis=(3, 5))
                quadrant_keys.append((parts.reshape(rows, columns, 4) << 30) | tail[:, :, None])

    result = {"cx": centre_x, "cy": centre_y, "ccx": clamped_x, "ccy": clamped_y}
    result.update(decode_winner(np.min(keys, axis=0), clamped_x, clamped_y))
    if quadrants:
        winners = decode_winner(np.min(quadrant_keys, axis=0),
                                clamped_x[:, :, None], clamped_y[:, :, None])
        result.update({"q" + name: value for name, value in winners.items()})
    return result


def decode_winner(key, clamped_x, clamped_y):
    raster = key & 0xFF
    return {"vx": clamped_x + raster % 9 - REFINE_RANGE,
            "vy": clamped_y + raster // 9 - REFINE_RANGE,
            "sad": key >> 30}


def source_block(index, numerator, denominator, count):
    return np.minimum((16 * np.asarray(index) + 8) * denominator // (16 * numerator), count - 1)


def scale_vector(value, numerator, denominator):
    value = np.asarray(value, dtype=np.int64)
    magnitude = (2 * np.abs(value) * numerator + denominator) // (2 * denominator)
    return np.sign(value) * magnitude


def search_frame(current, reference, geometry, quadrants=False):
    coarse = coarse_search(current["l2"], reference["l2"])
    mid = refine(current["l1"], reference["l1"], 8, 2 * coarse["vx"], 2 * coarse["vy"])
    full = refine(current["top"], reference["top"], 16, 2 * mid["vx"], 2 * mid["vy"], quadrants)
    steps = {"coarse": coarse, "mid": mid, 0: full}

    # broadcast the full-step vectors to the lower rungs
    for number, rung in geometry.rungs.items():
        n, d = rung.numerator, rung.denominator
        source_x = source_block(np.arange(rung.block_columns), n, d, geometry.block_columns)
        source_y = source_block(np.arange(rung.block_rows), n, d, geometry.block_rows)
        top_x = full["vx"][source_y[:, None], source_x[None, :]]
        top_y = full["vy"][source_y[:, None], source_x[None, :]]
        steps[number] = refine(current[number], reference[number], 16,
                               scale_vector(top_x, n, d), scale_vector(top_y, n, d), quadrants)
    return steps
