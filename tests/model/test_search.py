# Search steps

import numpy as np
import pytest

from conftest import texture
from memodel import Geometry, coarse_search, refine, scale_vector, source_block
from memodel.search import COARSE_BIAS, INVALID_SAD, coarse_sads


def naive_coarse(current, reference, column, row, predictor, bias=COARSE_BIAS):
    height, width = reference.shape
    block = current[4 * row:4 * row + 4, 4 * column:4 * column + 4].astype(int)
    best = None
    for dy in range(-32, 33):
        for dx in range(-32, 33):
            x, y = 4 * column + dx, 4 * row + dy
            if x < 0 or y < 0 or x + 4 > width or y + 4 > height:
                continue
            sad = int(np.abs(reference[y:y + 4, x:x + 4].astype(int) - block).sum())
            distance = abs(dx - predictor[0]) + abs(dy - predictor[1])
            key = (sad + bias * distance, distance, (dy + 32) * 65 + dx + 32)
            if best is None or key < best[0]:
                best = (key, dx, dy, sad)
    return best[1], best[2], best[3]


def naive_refine(current, reference, size, column, row, centre):
    height, width = reference.shape
    x0, y0 = column * size, row * size
    clamped = (min(max(centre[0], 4 - x0), width - size - 4 - x0),
               min(max(centre[1], 4 - y0), height - size - 4 - y0))
    block = current[y0:y0 + size, x0:x0 + size].astype(int)
    best = None
    for oy in range(-4, 5):
        for ox in range(-4, 5):
            vx, vy = clamped[0] + ox, clamped[1] + oy
            sad = int(np.abs(reference[y0 + vy:y0 + vy + size, x0 + vx:x0 + vx + size] - block).sum())
            key = (sad, abs(vx - centre[0]) + abs(vy - centre[1]), (oy + 4) * 9 + ox + 4)
            if best is None or key < best[0]:
                best = (key, vx, vy)
    return best[1], best[2], best[0][0]


@pytest.mark.parametrize("bias", [0, 2])
def test_coarse_matches_a_plain_loop(bias):
    reference = texture(28, 48, 1) // 4 + 100
    current = np.roll(reference, (2, -3), axis=(0, 1))
    current[8:12] = texture(4, 48, 2)
    result = coarse_search(current, reference, bias)
    for row in range(7):
        for column in (0, 5, 11):
            predictor = (0, 0) if row == 0 else (result["vx"][row - 1, column], result["vy"][row - 1, column])
            expected = naive_coarse(current, reference, column, row, predictor, bias)
            assert (result["vx"][row, column], result["vy"][row, column], result["sad"][row, column]) == expected


def test_refine_matches_a_plain_loop():
    reference = texture(64, 96, 3)
    current = np.roll(reference, (1, 2), axis=(0, 1))
    generator = np.random.default_rng(4)
    centre_x = generator.integers(-20, 21, (4, 6))
    centre_y = generator.integers(-20, 21, (4, 6))
    result = refine(current, reference, 16, centre_x, centre_y)
    for row in range(4):
        for column in range(6):
            expected = naive_refine(current, reference, 16, column, row,
                                    (centre_x[row, column], centre_y[row, column]))
            assert (result["vx"][row, column], result["vy"][row, column], result["sad"][row, column]) == expected


def test_flat_coarse_takes_the_predictor():
    current = np.full((28, 48), 128, dtype=np.uint8)
    reference = current.copy()

    # block (3, 0) moves by (5, 2) at cost 0 + 2·7, the flat blocks below it follow at cost 0
    pattern = texture(4, 4, 5) // 2
    current[0:4, 12:16] = pattern
    reference[2:6, 17:21] = pattern
    result = coarse_search(current, reference)
    assert (result["vx"][0, 3], result["vy"][0, 3], result["sad"][0, 3]) == (5, 2, 0)
    assert (result["vx"][1:, 3] == 5).all() and (result["vy"][1:6, 3] == 2).all()
    assert (result["sad"][1:, 3] == 0).all()

    # on the last row (5, 2) leaves the picture, so the nearest match inside is taken
    assert result["vy"][6, 3] == 0
    assert (result["vx"][:, 6:] == 0).all() and (result["vy"][:, 6:] == 0).all()
    assert (result["vx"][:, :3] == 0).all() and (result["vy"][:, :3] == 0).all()


def test_coarse_equal_distance_goes_to_raster_order():
    current = np.full((28, 48), 128, dtype=np.uint8)
    reference = current.copy()
    pattern = texture(4, 4, 6) // 2
    current[8:12, 8:12] = pattern
    reference[8:12, 5:9] = pattern
    reference[8:12, 11:15] = pattern

    # both copies cost 0 + 2·3 at distance 3
    result = coarse_search(current, reference)
    assert (result["vx"][2, 2], result["vy"][2, 2], result["sad"][2, 2]) == (-3, 0, 0)


def test_coarse_skips_candidates_outside():
    sads = coarse_sads(np.zeros((28, 48), dtype=np.uint8), np.zeros((28, 48), dtype=np.uint8))
    valid = sads != INVALID_SAD
    assert valid[:, 0, 0].sum() == 33 * 25
    assert valid[:, 6, 11].sum() == 33 * 25
    assert valid[:, 3, 5].sum() == 45 * 25

    # a zero-padded or edge-clamped picture would pull the dark corner block outside
    current = np.zeros((28, 48), dtype=np.uint8)
    reference = np.full((28, 48), 200, dtype=np.uint8)
    for bias in (0, COARSE_BIAS):
        result = coarse_search(current, reference, bias)
        assert (result["vx"] == 0).all() and (result["vy"] == 0).all()
        assert (result["sad"] == 3200).all()


def test_refine_clamps_the_centre():
    flat = np.full((64, 96), 90, dtype=np.uint8)
    centre_x = np.zeros((4, 6), dtype=int)
    centre_y = np.zeros((4, 6), dtype=int)
    centre_x[0, 0], centre_y[0, 0] = -10, -3
    centre_x[3, 5], centre_y[3, 5] = 7, 30
    centre_x[1, 2], centre_y[1, 2] = 3, -2
    result = refine(flat, flat, 16, centre_x, centre_y)

    # corners clamp to (4, 4) and (-4, -4), the nearest candidate to the unclamped centre wins
    assert (result["ccx"][0, 0], result["ccy"][0, 0]) == (4, 4)
    assert (result["vx"][0, 0], result["vy"][0, 0]) == (0, 0)
    assert (result["ccx"][3, 5], result["ccy"][3, 5]) == (-4, -4)
    assert (result["vx"][3, 5], result["vy"][3, 5]) == (0, 0)
    assert (result["vx"][1, 2], result["vy"][1, 2]) == (3, -2)
    assert (result["sad"] == 0).all()


def test_quadrant_minima():
    reference = texture(64, 64, 7)
    current = reference.copy()
    offsets = [(1, 0), (-2, 1), (0, 3), (2, -2)]
    for quadrant, (ox, oy) in enumerate(offsets):
        x, y = 16 + 8 * (quadrant % 2), 16 + 8 * (quadrant // 2)
        current[y:y + 8, x:x + 8] = reference[y + oy:y + oy + 8, x + ox:x + ox + 8]
    zero = np.zeros((4, 4), dtype=int)
    result = refine(current, reference, 16, zero, zero, quadrants=True)
    assert [(result["qvx"][1, 1, q], result["qvy"][1, 1, q]) for q in range(4)] == offsets
    assert result["qsad"][1, 1].tolist() == [0, 0, 0, 0]
    assert result["sad"][1, 1] > 0

    # an unchanged block has all five minima at zero
    assert result["qvx"][0, 0].tolist() == [0, 0, 0, 0] and result["vx"][0, 0] == 0


def test_540p_source_block():
    # the centre of a 540p block sits on a corner of four top blocks, the lower right one wins
    assert source_block(0, 1, 2, 120) == 1
    assert source_block(5, 1, 2, 120) == 11
    assert source_block(59, 1, 2, 120) == 119
    assert source_block(33, 1, 2, 68) == 67
    assert source_block(3, 1, 2, 7) == 6
    assert [int(source_block(i, 2, 3, 120)) for i in (0, 1, 2, 79)] == [0, 2, 3, 119]
    assert [int(source_block(i, 1, 3, 120)) for i in (0, 1, 39)] == [1, 4, 118]


def test_vector_scaling_rounds_half_away_from_zero():
    assert scale_vector([-3, 3, -1, 1, 0, 140, -140], 1, 2).tolist() == [-2, 2, -1, 1, 0, 70, -70]
    assert scale_vector([-1, 1, 2, -2, -3, 140, -140], 1, 3).tolist() == [0, 0, 1, -1, -1, 47, -47]
    assert scale_vector([1, -1, 2, 3, -3, 140], 2, 3).tolist() == [1, -1, 1, 2, -2, 93]


def test_lower_rung_centre_comes_from_the_scaled_top_vector():
    from memodel import build_pictures, search_frame

    geometry = Geometry(192, 108)
    frame = np.kron(texture(27, 48, 8), np.ones((4, 4), dtype=np.uint8)).astype(np.int32) * 4
    moved = np.roll(frame, (-6, 9), axis=(0, 1))
    steps = search_frame(build_pictures(moved, geometry), build_pictures(frame, geometry), geometry)
    full = steps[0]
    for number, rung in geometry.rungs.items():
        n, d = rung.numerator, rung.denominator
        for row in range(rung.block_rows):
            for column in range(rung.block_columns):
                top_x = full["vx"][source_block(row, n, d, 7), source_block(column, n, d, 12)]
                top_y = full["vy"][source_block(row, n, d, 7), source_block(column, n, d, 12)]
                assert steps[number]["cx"][row, column] == scale_vector(top_x, n, d)
                assert steps[number]["cy"][row, column] == scale_vector(top_y, n, d)
