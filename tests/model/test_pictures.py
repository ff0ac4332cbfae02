# Luma, padding and pyramid

import numpy as np
import pytest

from conftest import ten_bit
from memodel import Geometry, build_pictures, halve, luma


def test_luma_rounding_and_saturation():
    samples = [0, 1, 2, 5, 6, 1017, 1018, 1021, 1022, 1023]
    assert luma(samples).tolist() == [0, 0, 1, 1, 2, 254, 255, 255, 255, 255]


def test_short_geometry():
    geometry = Geometry(192, 108)
    assert (geometry.top_hp, geometry.block_columns, geometry.block_rows) == (112, 12, 7)
    assert (geometry.l1_w, geometry.l1_h, geometry.l2_w, geometry.l2_h) == (96, 56, 48, 28)
    sizes = {n: (r.width, r.active_height, r.height, r.block_columns, r.block_rows)
             for n, r in geometry.rungs.items()}
    assert sizes == {1: (128, 72, 80, 8, 5), 2: (96, 54, 64, 6, 4), 3: (64, 36, 48, 4, 3)}
    assert geometry.vector_blocks == 160
    assert Geometry(1920, 1080).vector_blocks == 14720


def test_top_padding_repeats_last_line():
    geometry = Geometry(192, 108)
    frame = np.arange(108 * 192).reshape(108, 192) % 1024
    top = build_pictures(frame, geometry)["top"]
    assert top.shape == (112, 192)
    assert np.array_equal(top[:108], luma(frame))
    for line in range(108, 112):
        assert np.array_equal(top[line], top[107])


def test_mean_rounds_half_up():
    assert halve(np.array([[1, 2], [2, 2]], dtype=np.uint8)).tolist() == [[2]]
    assert halve(np.array([[1, 1], [1, 2]], dtype=np.uint8)).tolist() == [[1]]
    assert halve(np.array([[255, 255], [255, 254]], dtype=np.uint8)).tolist() == [[255]]


def test_pyramid_at_the_padding():
    geometry = Geometry(192, 108)
    picture = np.full((108, 192), 100)
    picture[107] = 201
    pictures = build_pictures(ten_bit(picture), geometry)

    # L1 rows 54 and 55 come from padded top rows 108 to 111, all equal to row 107
    l1, l2 = pictures["l1"], pictures["l2"]
    assert l1[52, 0] == 100
    assert l1[53, 0] == 151
    assert l1[54, 0] == l1[55, 0] == 201
    assert l2[26, 0] == 126
    assert l2[27, 0] == 201


def test_width_must_be_a_multiple_of_96():
    # 240 is a multiple of 48, but its 540p rung would be 7.5 blocks wide
    with pytest.raises(ValueError):
        Geometry(240, 108)
