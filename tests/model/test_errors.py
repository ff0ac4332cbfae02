# Error bits of search results

import numpy as np
import pytest

from conftest import texture
from memodel import (Geometry, build_pictures, chain_errors, coarse_errors, no_source_records, pack_closing,
                     pack_vectors, search_frame, unpack)
from memodel.errors import blocks_without_source
from memodel.records import ERROR_NO_DATA, ERROR_PARITY


def beat_maps(geometry):
    shape = (geometry.l2_h, geometry.l2_w // 8)
    return np.zeros(shape, dtype=bool), np.zeros(shape, dtype=bool)


def test_error_bits_in_records():
    word = int(pack_vectors(1, 0, 0, 2, 3, 5, -6, 0x0ABC, ERROR_PARITY | ERROR_NO_DATA))
    assert (word >> 16) & 0x7F == 3
    assert unpack(word)["errors"] == 3 and unpack(word)["zero"] == 0 and unpack(word)["sad"] == 0x0ABC
    closing = unpack(pack_closing(0, 4, 0x7FFFFF, 9, overwrite=True, no_data=True))
    assert closing["overwrite"] == 1 and closing["no_data"] == 1 and closing["count"] == 0x7FFFFF
    assert closing["flags"] == 0 and closing["rows"] == 4 and closing["latency"] == 9


def test_parity_beat_flags_its_area_and_every_block_below():
    geometry = Geometry(1920, 1080)
    parity, no_data = beat_maps(geometry)

    # line 0, pixels 0 to 7: block rows 0 to 8 read it, and columns 0 to 9
    parity[0, 0] = True
    bits = coarse_errors(geometry, parity, no_data)
    assert bits.shape == (68, 120)
    assert (bits[:, :10] == ERROR_PARITY).all()
    assert (bits[:, 10:] == 0).all()


def test_no_data_beat_reaches_its_column_below():
    geometry = Geometry(1920, 1080)
    parity, no_data = beat_maps(geometry)

    # the last line (271), pixels 472 to 479: rows 59 to 67, columns 110 to 119
    no_data[271, 59] = True
    bits = coarse_errors(geometry, parity, no_data)
    assert (bits[59:, 110:] == ERROR_NO_DATA).all()
    assert (bits[:59] == 0).all() and (bits[:, :110] == 0).all()


def test_rows_above_the_area_stay_clean():
    geometry = Geometry(1920, 1080)
    parity, no_data = beat_maps(geometry)

    # line 200 is read by block rows 42 to 58, whose area is 4r - 32 to 4r + 35
    parity[200, 30] = True
    bits = coarse_errors(geometry, parity, no_data)
    columns = np.flatnonzero(bits[60])
    print(f"columns flagged at row 60: {columns.tolist()}")
    assert (bits[:42] == 0).all()
    assert bits[42].any() and (bits[42:] == bits[42]).all()

    # beat 30 holds pixels 240 to 247, read by columns 52 to 69
    assert columns.tolist() == list(range(52, 70))


def test_chain_reaches_every_rung():
    geometry = Geometry(192, 108)
    coarse = np.zeros((geometry.block_rows, geometry.block_columns), dtype=np.int64)
    coarse[3, 5] = ERROR_PARITY
    own = {"mid": np.zeros_like(coarse), "full": np.zeros_like(coarse)}
    own["mid"][1, 1] = ERROR_NO_DATA
    own["full"][0, 0] = ERROR_PARITY
    bits, sent = chain_errors(geometry, coarse, own)

    assert bits[0][3, 5] == ERROR_PARITY and bits[0][0, 0] == ERROR_PARITY and bits["mid"][0, 0] == 0
    assert not sent[0][1, 1] and sent[0].sum() == sent[0].size - 1

    # sources: rung 1 takes top block (48i + 24) // 32, rung 2 2i + 1, rung 3 3i + 1
    flagged = {number: sorted((int(row), int(column)) for row, column in np.argwhere(bits[number]))
               for number in (1, 2, 3)}
    print(f"lower-rung blocks with bits: {flagged}")
    assert flagged == {1: [(0, 0), (2, 3)], 2: [(0, 0), (1, 2)], 3: [(0, 0)]}
    assert bits[1][0, 0] == ERROR_PARITY and bits[1][2, 3] == ERROR_PARITY and bits[2][1, 2] == ERROR_PARITY
    assert bits[2][0, 0] == ERROR_NO_DATA and bits[3][0, 0] == ERROR_NO_DATA
    assert all(sent[number].all() for number in (1, 2, 3))


def centred_search(current, reference, column, row):
    # search the block and its quadrants over the 81 vectors around (0, 0), clamped into the picture
    height, width = reference.shape
    x0, y0 = 16 * column, 16 * row
    centre_x = min(max(0, 4 - x0), width - 20 - x0)
    centre_y = min(max(0, 4 - y0), height - 20 - y0)
    block = current[y0:y0 + 16, x0:x0 + 16].astype(int)
    best = [None] * 5
    for oy in range(-4, 5):
        for ox in range(-4, 5):
            vx, vy = centre_x + ox, centre_y + oy
            difference = np.abs(reference[y0 + vy:y0 + vy + 16, x0 + vx:x0 + vx + 16].astype(int) - block)
            sads = [difference.sum()] + [difference[8 * (q // 2):8 * (q // 2) + 8, 8 * (q % 2):8 * (q % 2) + 8].sum()
                                         for q in range(4)]
            for part, sad in enumerate(sads):
                key = (int(sad), abs(vx) + abs(vy), (oy + 4) * 9 + ox + 4)
                if best[part] is None or key < best[part][0]:
                    best[part] = (key, vx, vy)
    return [(vx, vy, key[0]) for key, vx, vy in best]


@pytest.fixture(scope="module")
def far_motion():
    # move the picture by (24, -12), so the lower-rung vectors lie well outside the square around (0, 0)
    geometry = Geometry(192, 108)
    frame = np.kron(texture(27, 48, 5), np.ones((4, 4), dtype=np.uint8)).astype(np.int32) * 4
    moved = np.roll(frame, (12, -24), axis=(0, 1))
    current, reference = build_pictures(moved, geometry), build_pictures(frame, geometry)
    steps = search_frame(current, reference, geometry, quadrants=True)
    return geometry, current, reference, steps


@pytest.mark.parametrize("variant", ["A", "B"])
def test_block_without_source_is_searched_around_zero(far_motion, variant):
    geometry, current, reference, steps = far_motion

    # take away the mid data of top-rung blocks (5, 3) and (7, 4), which feed blocks on all three rungs
    coarse = np.zeros((geometry.block_rows, geometry.block_columns), dtype=np.int64)
    mid_own = np.zeros_like(coarse)
    mid_own[3, 5] = mid_own[4, 7] = ERROR_NO_DATA
    bits, _ = chain_errors(geometry, coarse, {"mid": mid_own})

    flagged = {}
    for number in geometry.rungs:
        no_source = (bits[number] & ERROR_NO_DATA) != 0
        records = no_source_records(number, current[number], reference[number], no_source, variant)
        flagged[number] = sorted(records)
        assert set(records) == {(int(row), int(column)) for row, column in np.argwhere(no_source)}

        for (row, column), words in records.items():
            fields = [unpack(word) for word in words]
            want = centred_search(current[number], reference[number], column, row)
            stale = int(steps[number]["vx"][row, column]), int(steps[number]["vy"][row, column])
            print(f"rung {number} block ({column}, {row}): {want[0][:2]} around (0, 0), {stale} from its source")
            assert len(words) == (5 if variant == "B" else 1)
            assert (fields[0]["vx"], fields[0]["vy"]) != stale
            for part, (field, (vx, vy, sad)) in enumerate(zip(fields, want)):
                assert (field["rung"], field["row"], field["column"]) == (number, row, column)
                assert (field["size"], field["quadrant"]) == ((0, 0) if part == 0 else (1, part - 1))
                assert (field["vx"], field["vy"], field["sad"]) == (vx, vy, sad)
                assert field["errors"] == ERROR_NO_DATA

        # leave the blocks with a clean source to the broadcast search
        assert (bits[number][~no_source] == 0).all()
        assert no_source_records(number, current[number], reference[number], np.zeros_like(no_source), variant) == {}

    assert flagged == {1: [(2, 3)], 2: [(1, 2)], 3: [(1, 2)]}


@pytest.mark.parametrize("variant", ["A", "B"])
def test_full_step_without_data_leaves_no_source(far_motion, variant):
    geometry, current, reference, steps = far_motion

    # take away the full-step data of the same two top-rung blocks
    coarse = np.zeros((geometry.block_rows, geometry.block_columns), dtype=np.int64)
    full_own = np.zeros_like(coarse)
    full_own[3, 5] = full_own[4, 7] = ERROR_NO_DATA
    bits, sent = chain_errors(geometry, coarse, {"full": full_own})
    assert not sent[0][3, 5] and not sent[0][4, 7] and sent[0].sum() == sent[0].size - 2
    without = blocks_without_source(geometry, sent)

    # expect the blocks and records of a mid step without data
    _, mid_sent = chain_errors(geometry, coarse, {"mid": full_own})
    after_mid = blocks_without_source(geometry, mid_sent)
    flagged = {}
    for number in geometry.rungs:
        assert np.array_equal(without[number], (bits[number] & ERROR_NO_DATA) != 0)
        assert np.array_equal(without[number], after_mid[number])
        records = no_source_records(number, current[number], reference[number], without[number], variant)
        flagged[number] = sorted(records)
        for (row, column), words in records.items():
            field = unpack(words[0])
            vx, vy, sad = centred_search(current[number], reference[number], column, row)[0]
            broadcast = int(steps[number]["vx"][row, column]), int(steps[number]["vy"][row, column])
            print(f"rung {number} block ({column}, {row}): {(vx, vy)} around (0, 0) instead of {broadcast}")
            assert (field["vx"], field["vy"], field["sad"], field["errors"]) == (vx, vy, sad, ERROR_NO_DATA)
            assert (vx, vy) != broadcast
    assert flagged == {1: [(2, 3)], 2: [(1, 2)], 3: [(1, 2)]}


def test_coarse_without_data_keeps_the_full_result():
    geometry = Geometry(192, 108)

    # a coarse result without data still leads to a full result, whose vector is broadcast
    coarse = np.zeros((geometry.block_rows, geometry.block_columns), dtype=np.int64)
    coarse[3:, 5] = ERROR_NO_DATA
    bits, sent = chain_errors(geometry, coarse)
    without = blocks_without_source(geometry, sent)
    assert sent[0].all()
    assert not any(without[number].any() for number in geometry.rungs)
    assert bits[2][1, 2] == ERROR_NO_DATA and bits[3][1, 1] == 0
