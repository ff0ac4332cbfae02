# Lane register spread

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "register_spread.py"
GROUPS = ("first_next", "first_current", "second_next", "second_current", "row_low_data")
HEADER = ["| Lane | first_next | first_current | second_next | second_current | row_low_data | first engine |",
          "|---|---|---|---|---|---|---|"]
COMPACT = "x 40-43, y 20-23"
SPREAD = ["x 12-38, y 30-30", "x 60-60, y 1-14", "x 50-53, y 20-23", "x 50-53, y 20-23", "x 71-80, y 6-15",
          "x 50-53, y 20-23"]


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in args],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result


def row(lane, boxes):
    return "| %d | %s |" % (lane, " | ".join(boxes))


def assert_table(result, rows):
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines() == HEADER + rows


def assert_failed(result, message):
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "Traceback" not in output
    assert any(line.startswith("register_spread: ") and message in line for line in output.splitlines()), output


# netlist builders

def cell(kind, x=None, y=None):
    attributes = {} if x is None else {"NEXTPNR_BEL": "X%d/Y%d/SLICEA" % (x, y)}
    return {"type": kind, "attributes": attributes, "connections": {}}


def block(left, bottom):
    return [(x, y) for x in range(left, left + 4) for y in range(bottom, bottom + 4)]


def lane_cells(lane, tiles):
    # the engine mixes carry cells and flip-flops, the groups hold flip-flops only
    cells = {}
    prefix = "core.g_lane[%d].lane." % lane
    for group, places in tiles.items():
        for number, (x, y) in enumerate(places):
            if group == "first engine":
                kind = "TRELLIS_COMB" if number % 2 else "TRELLIS_FF"
                cells[prefix + "first_engine.sum_%s_%d" % (kind, number)] = cell(kind, x, y)
            else:
                cells[prefix + "%s_TRELLIS_FF_Q_%d" % (group, number)] = cell("TRELLIS_FF", x, y)
    return cells


def compact_lane(lane, left=40, bottom=20):
    return lane_cells(lane, {group: block(left, bottom) for group in GROUPS + ("first engine",)})


def spread_tiles():
    # the first_current stray at X100/Y90 lies past its 90th percentile
    return {"first_next": [(x, 30) for x in range(10, 41, 2)],
            "first_current": [(60, y) for y in range(15)] + [(100, 90)],
            "second_next": block(50, 20),
            "second_current": block(50, 20),
            "row_low_data": [(70 + step, 5 + step) for step in range(12)],
            "first engine": block(50, 20)}


def others():
    # cells outside the five groups and the first engine, placed far away
    names = ["core.g_lane[0].lane.row_high_data_TRELLIS_FF_Q", "core.g_lane[1].lane.second_engine.sum_TRELLIS_FF_2",
             "core.g_lane[1].lane.phase_TRELLIS_FF_Q", "core.sched.first_next_TRELLIS_FF_Q",
             "core.g_lane[0].probe.first_next_TRELLIS_FF_Q", "me_top.core.g_lane[0].lane.first_next_TRELLIS_FF_Q"]
    return {name: cell("TRELLIS_FF", 120, 95) for name in names}


def write(tmp_path, modules, name="routed.json"):
    path = tmp_path / name
    path.write_text(json.dumps({"creator": "Next Generation Place and Route", "modules": modules}))
    return path


def design(tmp_path, cells):
    body = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells, "netnames": {}}
    return write(tmp_path, {"top": body})


def summary(tmp_path, cells):
    # flow/preroute.py writes the BEL index in place of its name, and no cell type
    placed = {}
    for name, body in cells.items():
        bel = body["attributes"].get("NEXTPNR_BEL")
        if bel is not None:
            placed[name] = {"attributes": {"NEXTPNR_BEL": bel.rsplit("/", 1)[0] + "/%d" % (len(placed) % 8)}}
    return write(tmp_path, {"top": {"cells": placed}}, "placed.json")


def two_lanes():
    cells = compact_lane(0)
    cells.update(lane_cells(1, spread_tiles()))
    cells.update(others())
    return cells


# boxes

def test_compact_and_spread_lanes(tmp_path):
    # first_next has 16 columns 10, 12 .. 40: the 10th percentile is the 2nd, the 90th the 15th
    # row_low_data has 12 columns 70 .. 81: the 10th percentile is the 2nd, the 90th the 11th
    result = run(design(tmp_path, two_lanes()), "--lanes", 2)
    assert_table(result, [row(0, [COMPACT] * 6), row(1, SPREAD)])


def test_placement_summary(tmp_path):
    result = run(summary(tmp_path, two_lanes()), "--lanes", 2)
    assert_table(result, [row(0, [COMPACT] * 6), row(1, SPREAD)])


def test_ten_lanes_by_default(tmp_path):
    # lane 10 has no engine, so reading it would fail
    cells = {}
    for lane in range(10):
        cells.update(compact_lane(lane, 4 * lane, 2 * lane))
    cells.update(lane_cells(10, {group: block(0, 0) for group in GROUPS}))
    expected = [row(lane, ["x %d-%d, y %d-%d" % (4 * lane, 4 * lane + 3, 2 * lane, 2 * lane + 3)] * 6)
                for lane in range(10)]
    assert_table(run(design(tmp_path, cells)), expected)


def test_lanes_option_limits_the_table(tmp_path):
    cells = two_lanes()
    cells.update(compact_lane(2, 80, 60))
    assert_table(run(design(tmp_path, cells), "--lanes", 2), [row(0, [COMPACT] * 6), row(1, SPREAD)])


def test_small_groups_span_every_cell(tmp_path):
    # under ten cells the 10th and 90th percentiles are the first and last
    tiles = spread_tiles()
    tiles["first_next"] = [(7, 9)]
    tiles["row_low_data"] = [(1, 50), (5, 46), (3, 48), (2, 47), (4, 49)]
    cells = compact_lane(0)
    cells.update(lane_cells(1, tiles))
    expected = ["x 7-7, y 9-9"] + SPREAD[1:4] + ["x 1-5, y 46-50"] + SPREAD[5:]
    assert_table(run(design(tmp_path, cells), "--lanes", 2), [row(0, [COMPACT] * 6), row(1, expected)])


@pytest.mark.parametrize("stray", [(90, 20), (2, 20)], ids=["right", "left"])
def test_one_stray_of_ten_is_dropped(tmp_path, stray):
    # Ten flip-flops on column 40, one of them moved away. The middle 80% leaves out one cell at
    # each end, so the stray must not set the box on either side.
    tiles = spread_tiles()
    tiles["second_current"] = [(40, 20)] * 5 + [(40, 21)] * 4 + [stray]
    cells = compact_lane(0)
    cells.update(lane_cells(1, tiles))
    expected = SPREAD[:3] + ["x 40-40, y 20-21"] + SPREAD[4:]
    assert_table(run(design(tmp_path, cells), "--lanes", 2), [row(0, [COMPACT] * 6), row(1, expected)])


def test_unplaced_cells_are_left_out(tmp_path):
    cells = two_lanes()
    for number in range(6):
        cells["core.g_lane[1].lane.first_next_TRELLIS_FF_Q_x%d" % number] = cell("TRELLIS_FF")
        cells["core.g_lane[1].lane.first_engine.unplaced_%d" % number] = cell("TRELLIS_COMB")
    assert_table(run(design(tmp_path, cells), "--lanes", 2), [row(0, [COMPACT] * 6), row(1, SPREAD)])


# flip-flops only

NOT_FLIP_FLOPS = {"TRELLIS_COMB": "%s_TRELLIS_FF_Q_DI_LUT4_Z_%d", "CCU2C": "%s_CCU2C_S0_%d",
                  "TRELLIS_RAMW": "%s_RAMW_%d", "DP16KD": "%s_DP16KD_%d"}


def test_other_cell_types_are_left_out(tmp_path):
    # eight of each type, enough to move any box that counted them
    cells = two_lanes()
    for kind, pattern in NOT_FLIP_FLOPS.items():
        for group in GROUPS:
            for number in range(8):
                for lane in (0, 1):
                    name = "core.g_lane[%d].lane." % lane + pattern % (group, number)
                    cells[name] = cell(kind, 110 + number, 80 + number)
    assert_table(run(design(tmp_path, cells), "--lanes", 2), [row(0, [COMPACT] * 6), row(1, SPREAD)])


def test_summary_counts_flip_flops_by_name(tmp_path):
    cells = two_lanes()
    for group in GROUPS:
        for number in range(8):
            cells["core.g_lane[1].lane.%s_LUT4_Z_%d" % (group, number)] = cell("TRELLIS_COMB", 110 + number, 80)
    assert_table(run(summary(tmp_path, cells), "--lanes", 2), [row(0, [COMPACT] * 6), row(1, SPREAD)])


# lanes that must fail

def without(group, how):
    cells = two_lanes()
    prefix = "core.g_lane[1].lane." + ("first_engine." if group == "first engine" else group)
    for name in [name for name in cells if name.startswith(prefix)]:
        body = cells.pop(name)
        if how == "unplaced":
            cells[name] = cell(body["type"])
        elif how == "not flip-flops":
            cells[name.replace("TRELLIS_FF_Q", "LUT4_Z")] = cell("TRELLIS_COMB", 50, 20)
    return cells


CASES = [(group, how) for group in GROUPS for how in ("absent", "unplaced", "not flip-flops")]
CASES += [("first engine", "absent"), ("first engine", "unplaced")]


@pytest.mark.parametrize("group, how", CASES, ids=["%s-%s" % (group.replace(" ", "_"), how.replace(" ", "_")) for group, how in CASES])
def test_group_without_placed_cell_fails(tmp_path, group, how):
    assert_failed(run(design(tmp_path, without(group, how)), "--lanes", 2), "no placed cell")


def test_missing_lane_fails(tmp_path):
    assert_failed(run(design(tmp_path, two_lanes()), "--lanes", 3), "no placed cell")


@pytest.mark.parametrize("bel", ["X3/Y/SLICEA", "XA/Y4/SLICEA", "X3.5/Y4/SLICEA", "R4C5_SLICEA", "X3/Y4", "X3/Y4/"])
@pytest.mark.parametrize("name", ["core.g_lane[1].lane.first_current_TRELLIS_FF_Q_3",
                                  "core.g_lane[1].lane.first_engine.sum_TRELLIS_COMB_5"], ids=["register", "engine"])
def test_malformed_bel_fails(tmp_path, bel, name):
    cells = two_lanes()
    cells[name]["attributes"]["NEXTPNR_BEL"] = bel
    assert_failed(run(design(tmp_path, cells), "--lanes", 2), "has NEXTPNR_BEL")


# files that must fail

def test_missing_file_fails(tmp_path):
    assert_failed(run(tmp_path / "absent.json"), "no file")


def test_folder_fails(tmp_path):
    assert_failed(run(tmp_path), "no file")


def test_truncated_file_fails(tmp_path):
    path = tmp_path / "routed.json"
    path.write_text('{"modules": {"top": {"cells": ')
    assert_failed(run(path), "is not JSON")


def test_binary_file_fails(tmp_path):
    path = tmp_path / "routed.json"
    path.write_bytes(b"\x89PNG\r\n\x1a\n\xff\xfe\x00")
    assert_failed(run(path), "is not JSON")


@pytest.mark.parametrize("content", [{"creator": "Next Generation Place and Route"}, {"modules": {}}, []])
def test_no_modules_fails(tmp_path, content):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(content))
    assert_failed(run(path), "has no modules")


def test_two_modules_without_top_fail(tmp_path):
    body = {"cells": two_lanes()}
    assert_failed(run(write(tmp_path, {"me_top": body, "shell": body}), "--lanes", 2), "none named top")
