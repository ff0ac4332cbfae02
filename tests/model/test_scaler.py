# Scalers

import ast
import subprocess
import sys

import numpy as np

from conftest import ROOT, ten_bit
from memodel import COEFFS, Geometry, build_pictures
from memodel.scaler import scale, scale_pass, taps


def test_generator_prints_the_table():
    script = ROOT / "model" / "tools" / "gen_coeffs.py"
    output = subprocess.run([sys.executable, str(script)], capture_output=True, text=True,
                            check=True, timeout=60).stdout
    assert ast.literal_eval(output.split("=", 1)[1].strip()) == COEFFS


def test_every_phase_sums_to_128():
    for table in COEFFS.values():
        for row in table:
            assert sum(row) == 128 and len(row) == 6


def test_taps_at_the_edges():
    index, coeffs = taps(192, 1, 2)
    assert index.shape == (96, 6)
    assert index[0].tolist() == [0, 0, 0, 1, 2, 3]
    assert index[95].tolist() == [188, 189, 190, 191, 191, 191]

    index, coeffs = taps(192, 2, 3)
    assert index.shape == (128, 6)
    assert index[0].tolist() == [0, 0, 0, 1, 2, 3]
    assert coeffs[0].tolist() == COEFFS["2/3"][0]
    assert index[1].tolist() == [0, 0, 1, 2, 3, 4]
    assert coeffs[1].tolist() == COEFFS["2/3"][1]
    assert index[2].tolist() == [1, 2, 3, 4, 5, 6]
    assert index[127].tolist() == [188, 189, 190, 191, 191, 191]

    index, coeffs = taps(192, 1, 3)
    assert index.shape == (64, 6)
    assert index[0].tolist() == [0, 0, 1, 2, 3, 4]
    assert index[63].tolist() == [188, 189, 190, 191, 191, 191]


def test_hand_worked_outputs():
    step = np.array([[0] * 6 + [100] * 6], dtype=np.uint8)
    assert scale_pass(step, 1, 2).tolist() == [[0, 0, 7, 93, 100, 100]]

    # clamp below zero and above 255
    low = np.array([[0, 255, 0, 0, 0, 255, 0, 0, 0]], dtype=np.uint8)
    high = np.array([[0, 0, 255, 255, 255, 0, 0, 0, 0]], dtype=np.uint8)
    assert scale_pass(low, 2, 3)[0, 2] == 0
    assert scale_pass(high, 2, 3)[0, 2] == 255


def test_horizontal_output_is_clamped_before_the_vertical_pass():
    picture = np.full((9, 9), 100, dtype=np.uint8)
    picture[1] = [0, 255, 0, 0, 0, 255, 0, 0, 0]
    horizontal = scale_pass(picture, 2, 3)
    assert horizontal[1, 2] == 0
    assert horizontal[0, 2] == 100

    # unclamped, the -14 in row 1 would give 103 here
    assert scale(picture, 2, 3)[2, 2] == 102


def test_rungs_pad_their_own_last_line():
    geometry = Geometry(192, 108)
    rows = np.arange(108)[:, None] * 2 + np.arange(192)[None, :] // 8
    pictures = build_pictures(ten_bit(rows % 256), geometry)
    for number, rung in geometry.rungs.items():
        picture = pictures[number]
        assert picture.shape == (rung.height, rung.width)
        for line in range(rung.active_height, rung.height):
            assert np.array_equal(picture[line], picture[rung.active_height - 1])
        assert not np.array_equal(picture[rung.active_height - 1], picture[rung.active_height - 2])
