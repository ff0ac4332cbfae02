# Block activity

import numpy as np
import pytest

from conftest import texture
from memodel import Geometry, block_activity, build_pictures, frame_activity, pack_activity, run_frames, unpack
from memodel.records import FLAG_BROKEN, FLAG_NO_REFERENCE, TYPE_ACTIVITY, TYPE_VECTOR, pack_closing

SHORT = Geometry(192, 108)


def one_block(block):
    result = block_activity(np.asarray(block, dtype=np.uint8))
    return int(result["sum"][0, 0]), int(result["mean"][0, 0]), int(result["activity"][0, 0])


def test_flat_block_has_no_activity():
    # 77 x 256 = 19,712, and (19,712 + 128) >> 8 = 77
    assert one_block(np.full((16, 16), 77)) == (19712, 77, 0)
    assert one_block(np.zeros((16, 16))) == (0, 0, 0)
    assert one_block(np.full((16, 16), 255)) == (65280, 255, 0)


def test_half_black_half_white():
    # 128 x 255 = 32,640 and (32,640 + 128) >> 8 = 128, so 128 x 128 + 128 x 127 = 32,640
    block = np.zeros((16, 16))
    block[8:] = 255
    assert one_block(block) == (32640, 128, 32640)


def test_mean_rounds_half_up():
    # 255 x 100 + 228 = 25,728 = 100 x 256 + 128 rounds up to 101, so 255 x 1 + 127 = 382
    block = np.full((16, 16), 100)
    block[5, 11] = 228
    assert one_block(block) == (25728, 101, 382)

    # 255 x 100 + 227 = 25,727 = 100 x 256 + 127 rounds down to 100, so only the odd pixel counts
    block[5, 11] = 227
    assert one_block(block) == (25727, 100, 127)


def test_extreme_blocks():
    # every pixel 0 or 255 in a checkerboard: S = 32,640, m = 128, and 128 x 128 + 128 x 127
    block = np.indices((16, 16)).sum(axis=0) % 2 * 255
    assert one_block(block) == (32640, 128, 32640)

    # 255 pixels of 255 and one of 0: m = 254, so 255 x 1 + 254 = 509
    block = np.full((16, 16), 255)
    block[0, 0] = 0
    assert one_block(block) == (65025, 254, 509)


def test_blocks_are_taken_in_raster_order():
    picture = texture(32, 48, 3)
    result = block_activity(picture)
    assert result["mean"].shape == (2, 3)
    for row in range(2):
        for column in range(3):
            block = picture[16 * row:16 * row + 16, 16 * column:16 * column + 16].astype(int)
            total = int(block.sum())
            mean = (total + 128) >> 8
            assert int(result["mean"][row, column]) == mean
            assert int(result["activity"][row, column]) == int(np.abs(block - mean).sum())
    with pytest.raises(ValueError):
        block_activity(picture[:30])


def test_padded_last_top_rung_row():
    # 1,080 lines: block row 67 holds lines 1,072 to 1,079 and 8 padding lines that repeat line 1,079
    geometry = Geometry(96, 1080)
    samples = np.zeros((1080, 96), dtype=np.int32)
    samples[1079] = 160
    pictures = build_pictures(samples, geometry)
    assert pictures["top"].shape == (1088, 96)
    assert (pictures["top"][1079:] == 40).all()

    # 7 lines of 0 and 9 of 40: S = 144 x 40 = 5,760, m = 23, 112 x 23 + 144 x 17 = 5,024
    activity = frame_activity(pictures, geometry)
    assert activity[0]["mean"].shape == (68, 6)
    assert (activity[0]["sum"][67] == 5760).all()
    assert (activity[0]["mean"][67] == 23).all()
    assert (activity[0]["activity"][67] == 5024).all()
    assert (activity[0]["activity"][:67] == 0).all()


def step_frame(line, value):
    # lines from the step on carry value, so each rung line is flat and the horizontal pass changes nothing
    samples = np.zeros((SHORT.top_h, SHORT.top_w), dtype=np.int32)
    samples[line:] = 4 * value
    return samples


# Rung lines 16 to 31 (block row 1) worked from the committed taps. For rung 1 the step at input line 37
# gives line 23 = (-3 x 160 + 64) >> 7 = -4, clamped to 0, line 24 = (42 x 160 + 64) >> 7 = 53 and
# line 25 = (132 x 160 + 64) >> 7 = 165. For rung 2 the step at line 51 gives line 24 = (-180 + 64) >> 7,
# clamped to 0, line 25 = (64 x 180 + 64) >> 7 = 90 and line 26 = (129 x 180 + 64) >> 7 = 181. For rung 3
# the step at line 74 gives line 24 = (37 x 200 + 64) >> 7 = 58.
LOWER_RUNGS = [
    (1, 37, 160, [0] * 8 + [53, 165] + [160] * 6, 18848, 74, 19520),
    (2, 51, 180, [0] * 9 + [90, 181] + [180] * 5, 18736, 73, 21072),
    (3, 74, 200, [0] * 8 + [58] + [200] * 7, 23328, 91, 24384),
]


@pytest.mark.parametrize("rung, line, value, lines, total, mean, activity", LOWER_RUNGS)
def test_lower_rung_block(rung, line, value, lines, total, mean, activity):
    pictures = build_pictures(step_frame(line, value), SHORT)
    block = pictures[rung][16:32, 32:48]
    assert block[:, 0].tolist() == lines and (block == block[:, :1]).all()

    result = frame_activity(pictures, SHORT)[rung]
    assert (int(result["sum"][1, 2]), int(result["mean"][1, 2]), int(result["activity"][1, 2])) == \
        (total, mean, activity)
    assert (result["activity"][0] == 0).all()


def test_padded_last_lower_rung_row():
    # Rung 3 stores 36 active lines in 48, so block row 2 holds lines 32 to 35 and 12 copies of line 35.
    # With input line 107 at 255, line 35 takes taps 104 to 109 clipped to 107: (37 x 255 + 64) >> 7 = 74.
    samples = np.zeros((SHORT.top_h, SHORT.top_w), dtype=np.int32)
    samples[-1] = 4 * 255
    pictures = build_pictures(samples, SHORT)
    assert pictures[3][32:48, 0].tolist() == [0] * 3 + [74] * 13

    # S = 208 x 74 = 15,392, m = 60, 48 x 60 + 208 x 14 = 5,792
    result = frame_activity(pictures, SHORT)[3]
    assert (result["sum"][2] == 15392).all()
    assert (result["mean"][2] == 60).all()
    assert (result["activity"][2] == 5792).all()


def test_activity_record_packing():
    word = int(pack_activity(2, 5, 9, 0x80, 0x7F80))
    assert word == 0x2805120000807F80
    assert unpack(word) == {"type": TYPE_ACTIVITY, "rung": 2, "row": 5, "column": 9, "zero": 0,
                            "mean": 0x80, "activity": 0x7F80}
    assert unpack(int(pack_activity(3, 67, 119, 255, 65280)))["activity"] == 65280


def block_keys(words):
    return [(record["type"], record["rung"], record["row"], record["column"]) for record in map(unpack, words)]


@pytest.fixture(scope="module")
def panned():
    frames = [np.roll(texture(108, 192, 12), (k, -2 * k), axis=(0, 1)).astype(np.int32) * 4 for k in range(3)]
    return frames, run_frames(frames, SHORT, ("A", "B"), broken={2: 50})


def test_activity_follows_each_block(panned):
    frames, streams = panned
    activity = frame_activity(build_pictures(frames[1], SHORT), SHORT)
    for variant, size in (("A", 2), ("B", 6)):
        words = streams[variant][1][:-1]
        assert len(words) == size * SHORT.vector_blocks
        assert streams[variant][1][-1] == pack_closing(0, 7, size * SHORT.vector_blocks)

        # every block is a 16x16 record, the quadrants in B, then its own activity record
        for start in range(0, len(words), size):
            records = [unpack(word) for word in words[start:start + size]]
            first, last = records[0], records[-1]
            assert (first["type"], first["size"]) == (TYPE_VECTOR, 0)
            assert all((record["type"], record["size"]) == (TYPE_VECTOR, 1) for record in records[1:-1])
            assert last["type"] == TYPE_ACTIVITY and last["zero"] == 0
            assert (last["rung"], last["row"], last["column"]) == (first["rung"], first["row"], first["column"])
            expected = activity[last["rung"]]
            assert (last["mean"], last["activity"]) == (expected["mean"][last["row"], last["column"]],
                                                        expected["activity"][last["row"], last["column"]])


def test_frame_without_reference_sends_activity_alone(panned):
    frames, streams = panned
    activity = frame_activity(build_pictures(frames[0], SHORT), SHORT)
    assert streams["A"][0] == streams["B"][0]
    words = streams["A"][0][:-1]
    assert streams["A"][0][-1] == pack_closing(FLAG_NO_REFERENCE, 7, SHORT.vector_blocks)
    expected = [int(pack_activity(rung, row, column, activity[rung]["mean"][row, column],
                                  activity[rung]["activity"][row, column]))
                for rung, rows in ((0, 7), (1, 5), (2, 4), (3, 3))
                for row in range(rows) for column in range(activity[rung]["mean"].shape[1])]
    assert words == expected


def test_broken_frame_keeps_the_block_set(panned):
    _, streams = panned

    # 50 lines give top rows 0 to 2, one row of each lower rung and 62 blocks
    for variant, size in (("A", 2), ("B", 6)):
        words = streams[variant][2][:-1]
        assert streams[variant][2][-1] == pack_closing(FLAG_BROKEN, 3, 62 * size)
        keys = block_keys(words)
        measured = [key[1:] for key in keys if key[0] == TYPE_ACTIVITY]
        searched = sorted({key[1:] for key in keys if key[0] == TYPE_VECTOR})
        assert sorted(measured) == searched and len(measured) == 62


def test_broken_frame_without_reference():
    # The first frame breaks after 30 lines. Top row 0 and rung-1 row 0 (its taps end at input line 25)
    # are complete, the first rows of rungs 2 and 3 need input lines 33 and 49.
    frames = [texture(108, 192, 13).astype(np.int32) * 4] * 2
    stream = run_frames(frames, SHORT, ("B",), broken={0: 30})["B"]
    expected = [(TYPE_ACTIVITY, 0, 0, column) for column in range(12)]
    expected += [(TYPE_ACTIVITY, 1, 0, column) for column in range(8)]
    assert block_keys(stream[0][:-1]) == expected
    assert stream[0][-1] == pack_closing(FLAG_BROKEN | FLAG_NO_REFERENCE, 1, 20)

    # the next frame has no clean frame before it either
    assert stream[1][-1] == pack_closing(FLAG_NO_REFERENCE, 7, SHORT.vector_blocks)
