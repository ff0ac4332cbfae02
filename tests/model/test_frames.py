# Frame rules and records

import numpy as np

from conftest import smooth_texture, texture
from memodel import FrameControl, Geometry, pack_closing, pack_vectors, run_frames, unpack
from memodel.frames import available_rows
from memodel.records import FLAG_BROKEN, FLAG_NO_REFERENCE


def rotate(clean_flags):
    control = FrameControl()
    trace = []
    for number, clean in enumerate(clean_flags):
        _, buffer, reference = control.start()
        trace.append((buffer, None if reference is None else reference["frame"]))
        control.finish({"frame": number}, clean)
    return trace


def test_rotation_keeps_the_last_clean_frame():
    assert rotate([True, True, False, True, True]) == [(0, None), (1, 0), (0, 1), (0, 1), (1, 3)]
    assert rotate([False, True, True]) == [(0, None), (0, None), (1, 1)]
    assert rotate([True, False, False, True]) == [(0, None), (1, 0), (1, 0), (1, 0)]


def test_vector_record_packing():
    word = int(pack_vectors(2, 1, 3, 5, 9, -3, 4, 0x1234))
    assert word == 0x1B8513FD02001234
    assert unpack(word) == {"type": 1, "rung": 2, "size": 1, "quadrant": 3, "row": 5, "column": 9,
                            "vx": -3, "vy": 4, "zero": 0, "errors": 0, "sad": 0x1234}
    assert unpack(int(pack_vectors(0, 0, 0, 67, 119, -140, 255, 65280)))["vx"] == -140


def test_closing_record_packing():
    word = pack_closing(FLAG_BROKEN | FLAG_NO_REFERENCE, 3, 62)
    assert word == 0xFC0600003E000000
    assert unpack(word) == {"type": 15, "flags": 12, "rows": 3, "overwrite": 0, "no_data": 0, "count": 62,
                            "latency": 0}


def test_broken_frame_rows():
    geometry = Geometry(192, 108)
    assert available_rows(geometry, None) == {0: 7, 1: 5, 2: 4, 3: 3}
    assert available_rows(geometry, 50) == {0: 3, 1: 2, 2: 1, 3: 1}
    assert available_rows(geometry, 15) == {0: 0, 1: 0, 2: 0, 3: 0}


def test_stream_with_a_broken_frame():
    geometry = Geometry(192, 108)
    scene = smooth_texture(140, 240, 9).astype(np.int32) * 4
    frames = [scene[10 + 2 * k:118 + 2 * k, 20 - 3 * k:212 - 3 * k] for k in range(4)]
    streams = run_frames(frames, geometry, ("A", "B"), broken={2: 50})
    whole = run_frames(frames[:3], geometry, ("A", "B"))
    skipped = run_frames(frames[:2] + frames[3:], geometry, ("A", "B"))

    # frame 0 has no reference and sends the activity of its 160 blocks alone
    for variant, per_block in (("A", 2), ("B", 6)):
        stream = streams[variant]
        assert [unpack(words[-1])["type"] for words in stream] == [15] * 4
        assert [unpack(word)["type"] for word in stream[0][:-1]] == [2] * 160
        assert stream[0][-1] == pack_closing(FLAG_NO_REFERENCE, 7, 160)
        assert stream[1][-1] == pack_closing(0, 7, 160 * per_block)
        assert stream[2][-1] == pack_closing(FLAG_BROKEN, 3, 62 * per_block)

        # the broken frame searched against frame 1 and may send a subset of a clean run
        assert set(stream[2][:-1]) < set(whole[variant][2][:-1])
        assert stream[3] == skipped[variant][2]

    records = [unpack(word) for word in streams["A"][1][:-1]]
    vectors = [record for record in records if record["type"] == 1 and record["rung"] == 0]
    assert all((record["vx"], record["vy"]) == (-3, 2) for record in vectors if record["sad"] == 0)
    assert sum(record["sad"] == 0 for record in vectors) > 40
