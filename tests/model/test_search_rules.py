# Search rule options

import numpy as np
import pytest

from conftest import texture
from memodel import Geometry, build_pictures, coarse_search, refine, search_frame
from memodel.search import COARSE_BIAS, full_step, overlap_sources


def place(picture, x, y, pattern):
    picture[y:y + pattern.shape[0], x:x + pattern.shape[1]] = pattern


def raised(pattern, pixels, step):
    copy = pattern.astype(int)
    copy.flat[:pixels] += step
    return copy.astype(np.uint8)


def bias_pictures():
    current = np.full((28, 48), 128, dtype=np.uint8)
    reference = current.copy()
    first, second, third = (texture(4, 4, seed) // 4 for seed in (11, 12, 13))

    # copy block (8, 2) exactly to (-20, 0) and with SAD 3 to (1, 0)
    place(current, 32, 8, first)
    place(reference, 12, 8, first)
    place(reference, 33, 8, raised(first, 3, 1))

    # copy block (5, 4) exactly to (20, 0) and with SAD 60 to (-1, 0)
    place(current, 20, 16, second)
    place(reference, 40, 16, second)
    place(reference, 19, 16, raised(second, 15, 4))

    # copy block (2, 5) exactly to (4, 0) and with SAD 4 to (-2, 0)
    place(current, 8, 20, third)
    place(reference, 12, 20, third)
    place(reference, 6, 20, raised(third, 4, 1))
    return current, reference


# Every predictor is (0, 0), so the cost of (dx, 0) is SAD + bias·|dx|.
@pytest.mark.parametrize("bias, near_small, tie", [
    (0, (-20, 0, 0), (4, 0, 0)),
    (1, (1, 0, 3), (4, 0, 0)),
    (2, (1, 0, 3), (-2, 0, 4)),
])
def test_coarse_bias_on_hand_worked_blocks(bias, near_small, tie):
    result = coarse_search(*bias_pictures(), bias)

    def block(column, row):
        return tuple(int(result[name][row, column]) for name in ("vx", "vy", "sad"))

    # let the bias beat a small SAD gain far away
    assert block(8, 2) == near_small

    # keep a large SAD gain far away
    assert block(5, 4) == (20, 0, 0)

    # At bias 2 both copies cost 8, and the one nearer the predictor wins.
    assert block(2, 5) == tie


def test_coarse_default_is_bias_2():
    result = coarse_search(*bias_pictures())
    assert COARSE_BIAS == 2
    assert (int(result["vx"][2, 8]), int(result["vy"][2, 8]), int(result["sad"][2, 8])) == (1, 0, 3)
    assert (int(result["vx"][5, 2]), int(result["vy"][5, 2]), int(result["sad"][5, 2])) == (-2, 0, 4)


def test_coarse_bias_follows_the_block_above():
    current, reference = bias_pictures()
    result = coarse_search(current, reference)

    # carry the vector of block (8, 2) down the flat blocks below
    assert (result["vx"][3:, 8] == 1).all() and (result["vy"][3:, 8] == 0).all()
    assert (result["sad"][3:, 8] == 0).all()


def refine_pictures():
    reference = texture(64, 96, 21)
    current = texture(64, 96, 22)

    # match block (2, 1) at (12, -5) and block (0, 0) at (0, 20)
    current[16:32, 32:48] = reference[11:27, 44:60]
    current[0:16, 0:16] = reference[20:36, 0:16]

    # match block (4, 2) at (10, 0) and at (-10, 0)
    reference[32:48, 74:90] = current[32:48, 64:80]
    reference[32:48, 54:70] = current[32:48, 64:80]
    return current, reference


def extra_candidates(entries):
    vector_x = np.zeros((4, 6, 3), dtype=np.int64)
    vector_y = np.zeros((4, 6, 3), dtype=np.int64)
    present = np.zeros((4, 6, 3), dtype=bool)
    for (column, row), vectors in entries.items():
        for index, (x, y) in enumerate(vectors):
            vector_x[row, column, index], vector_y[row, column, index] = x, y
            present[row, column, index] = True
    return vector_x, vector_y, present


def test_single_candidates_on_hand_worked_blocks():
    current, reference = refine_pictures()
    zero = np.zeros((4, 6), dtype=int)
    extra = extra_candidates({(2, 1): [(12, -5)], (0, 0): [(-30, 20)],
                              (3, 2): [(2, 1), (10, 0), (10, 0)], (4, 2): [(10, 0), (-10, 0)]})
    plain = refine(current, reference, 16, zero, zero, quadrants=True)
    result = refine(current, reference, 16, zero, zero, quadrants=True, extra=extra)

    def block(column, row):
        return tuple(int(result[name][row, column]) for name in ("vx", "vy", "sad", "extra"))

    # find a match outside the square, also in every quadrant
    assert block(2, 1) == (12, -5, 0, 1)
    assert plain["sad"][1, 2] > 0
    assert result["qvx"][1, 2].tolist() == [12] * 4 and result["qvy"][1, 2].tolist() == [-5] * 4
    assert result["qsad"][1, 2].tolist() == [0] * 4

    # clamp (-30, 20) to (0, 20), which keeps the block inside
    assert block(0, 0) == (0, 20, 0, 1)

    # skip a vector inside the square or seen before
    assert result["extra"][2, 3] == 1

    # give equal SAD and distance to the first extra candidate
    assert block(4, 2) == (10, 0, 0, 2)
    swapped = refine(current, reference, 16, zero, zero,
                     extra=extra_candidates({(4, 2): [(-10, 0), (10, 0)]}))
    assert (swapped["vx"][2, 4], swapped["vy"][2, 4]) == (-10, 0)

    # leave blocks without extra candidates unchanged
    others = result["extra"] == 0
    for name in ("vx", "vy", "sad"):
        assert (result[name][others] == plain[name][others]).all()


def sources_at(rung, geometry, column, row):
    return [(int(x[row, column]), int(y[row, column]), bool(present[row, column]))
            for x, y, present in overlap_sources(geometry.rungs[rung], geometry)]


def test_overlap_sources_of_each_rung():
    geometry = Geometry(1920, 1080)

    # take the other three of the 2x2 top blocks under a 720p or 540p block
    assert sources_at(1, geometry, 0, 0) == [(0, 0, False), (1, 0, True), (0, 1, True), (1, 1, True)]
    assert sources_at(1, geometry, 1, 1) == [(1, 1, True), (2, 1, True), (1, 2, True), (2, 2, False)]
    assert sources_at(2, geometry, 0, 0) == [(0, 0, True), (1, 0, True), (0, 1, True), (1, 1, False)]

    # take the corners of the 3x3 top blocks under a 360p block
    assert sources_at(3, geometry, 1, 1) == [(3, 3, True), (5, 3, True), (3, 5, True), (5, 5, True)]
    assert sources_at(3, geometry, 39, 22) == [(117, 66, True), (119, 66, True), (117, 67, True), (119, 67, True)]


def test_full_step_takes_the_row_above():
    margin = 16
    large = texture(96 + 2 * margin, 128 + 2 * margin, 31)
    reference = large[margin:margin + 96, margin:margin + 128]
    current = large[margin + 3:margin + 99, margin + 10:margin + 138]

    # centre row 0 on the motion (10, 3) and every other row far from it
    centre_x = np.full((6, 8), -10)
    centre_y = np.zeros((6, 8), dtype=int)
    centre_x[0], centre_y[0] = 10, 3
    plain = full_step(current, reference, centre_x, centre_y, False, False)
    result = full_step(current, reference, centre_x, centre_y, False, True)

    # pass the motion down rows 1 to 4 (row 5 and column 7 have their match outside)
    inner = (slice(1, 5), slice(0, 7))
    assert (plain["sad"][inner] > 0).all()
    assert (result["vx"][inner] == 10).all() and (result["vy"][inner] == 3).all()
    assert (result["sad"][inner] == 0).all()

    # count three equal vectors from above once, and none on row 0
    assert (result["extra"][0] == 0).all()
    assert result["extra"][1, 3] == 1


@pytest.fixture(scope="module")
def moving_pair():
    geometry = Geometry(192, 108)
    frame = np.kron(texture(27, 48, 8), np.ones((4, 4), dtype=np.uint8)).astype(np.int32) * 4
    moved = np.roll(frame, (-6, 9), axis=(0, 1))
    moved[40:80, 100:160] = np.roll(moved, (3, -5), axis=(0, 1))[40:80, 100:160]
    return build_pictures(moved, geometry), build_pictures(frame, geometry), geometry


def test_options_only_add_candidates(moving_pair):
    current, reference, geometry = moving_pair
    plain = search_frame(current, reference, geometry, quadrants=True)
    assert all((plain[step]["vx"] == value["vx"]).all()
               for step, value in search_frame(current, reference, geometry, True, COARSE_BIAS).items())

    # check that more candidates around the same centres never raise a SAD
    overlap = search_frame(current, reference, geometry, True, overlap_centres=True)
    for number in geometry.rungs:
        assert (overlap[number]["cx"] == plain[number]["cx"]).all()
        assert (overlap[number]["sad"] <= plain[number]["sad"]).all()
        assert (overlap[number]["qsad"] <= plain[number]["qsad"]).all()
        assert overlap[number]["extra"].max() <= (4 if number == 3 else 3)
    neighbours = search_frame(current, reference, geometry, True, neighbour_candidates=True)
    assert (neighbours[0]["sad"] <= plain[0]["sad"]).all()
    assert (neighbours[0]["extra"][0] == 0).all() and neighbours[0]["extra"].max() <= 3
