# Routing demand of placed designs

import json
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "congestion.py"
RESULT = re.compile(r"congestion: (\d+ nets added|peak |hot tile |unit )")


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in args],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result


def results(result):
    return [line for line in result.stdout.splitlines() if RESULT.match(line)]


def assert_failed(result):
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "congestion: FAIL" in output
    assert "Traceback" not in output


# netlist builders

def placed(x, y, bel="SLICE_A", **ports):
    return {"type": "TRELLIS_SLICE", "attributes": {"NEXTPNR_BEL": "X%d/Y%d/%s" % (x, y, bel)}, "connections": ports}


def unplaced(**ports):
    return {"type": "TRELLIS_SLICE", "attributes": {}, "connections": ports}


def module(cells, nets):
    netnames = {name: {"hide_name": 0, "bits": bits, "attributes": {}} for name, bits in nets.items()}
    return {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells,
            "netnames": netnames}


def write(tmp_path, modules, name="placed.json"):
    path = tmp_path / name
    path.write_text(json.dumps({"creator": "Next Generation Place and Route", "modules": modules}))
    return path


def design(tmp_path, cells, nets, name="placed.json"):
    return write(tmp_path, {"top": module(cells, nets)}, name)


def two_pin_cells():
    return {"core.tx.q": placed(2, 3, Q=[10]), "core.rx.d": placed(4, 3, A=[10])}


# cross of two nets over five tiles, with units of 60, 55, 50 and 49 cells

def units_design(tmp_path):
    cells = {"core.g_lane[0].lane.r0": placed(2, 3, Q=[10]),
             "core.g_lane[1].lane.r0": placed(4, 3, A=[10]),
             "ctrl.fsm.state_q": placed(3, 2, Q=[11]),
             "ctrl": placed(3, 4, A=[11])}
    for index in range(1, 60):
        cells["core.g_lane[0].lane.r%d" % index] = placed(3, 3) if index < 31 else placed(2, 3)
    for index in range(1, 55):
        cells["core.g_lane[1].lane.r%d" % index] = placed(4, 3)
    for index in range(50):
        cells["core.bank[1.5].ram.q%d" % index] = placed(3, 3) if index < 10 else placed(9, 9)
    for index in range(49):
        cells["io.pad.p%d" % index] = placed(3, 3)
    return design(tmp_path, cells, {"lane_data": [10], "fsm_state": [11]})


# demand of single nets

def test_two_pin_net(tmp_path):
    result = run(design(tmp_path, two_pin_cells(), {"tx_data": [10]}))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 0 skipped, 3 tiles with demand"
    assert re.fullmatch(r"congestion: peak 1\.33 at X[234]/Y3, mean 1\.33 over tiles with demand, total 4\.0",
                        lines[1])
    assert lines[2] == "congestion: hot tile X2/Y3 1.33 core.tx"
    assert re.fullmatch(r"congestion: hot tile X3/Y3 1\.33( .*)?", lines[3])
    assert lines[4] == "congestion: hot tile X4/Y3 1.33 core.rx"
    assert len(lines) == 5


def test_every_line_is_labelled(tmp_path):
    result = run(design(tmp_path, two_pin_cells(), {"tx_data": [10]}))
    assert result.returncode == 0
    assert result.stdout.strip()
    for line in result.stdout.splitlines():
        assert line.startswith("congestion: "), line


def test_rectangle_spreads_over_its_box(tmp_path):
    # W = 2 and H = 3, so each of the six tiles gets 5/6
    cells = {"dsp.mul[0].a": placed(10, 20, Q=[12]), "dsp.mul[0].b": placed(11, 22, A=[12]),
             "dsp.acc": placed(10, 21, B=[12])}
    result = run(design(tmp_path, cells, {"product": [12]}), "--top", 4)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 0 skipped, 6 tiles with demand"
    assert re.fullmatch(r"congestion: peak 0\.83 at X1[01]/Y2[012], mean 0\.83 over tiles with demand, total 5\.0",
                        lines[1])
    assert lines[2] == "congestion: hot tile X10/Y20 0.83 dsp.mul[0]"
    assert re.fullmatch(r"congestion: hot tile X11/Y20 0\.83( .*)?", lines[3])
    assert lines[4] == "congestion: hot tile X10/Y21 0.83 dsp.acc"
    assert re.fullmatch(r"congestion: hot tile X11/Y21 0\.83( .*)?", lines[5])
    assert len(lines) == 6


def test_overlapping_nets_add_up(tmp_path):
    cells = {"core.tx.q": placed(2, 3, Q=[10]), "core.rx.d": placed(4, 3, A=[10]),
             "core.fsm.q": placed(3, 2, Q=[11]), "core.fsm.d": placed(3, 4, A=[11]),
             "core.mix.a": placed(3, 3, bel="SLICE_A"), "core.mix.b": placed(3, 3, bel="SLICE_B"),
             "io.pad": placed(3, 3, bel="SLICE_C")}
    result = run(design(tmp_path, cells, {"bus": [10, 11]}))
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result) == [
        "congestion: 2 nets added, 0 skipped, 5 tiles with demand",
        "congestion: peak 2.67 at X3/Y3, mean 1.60 over tiles with demand, total 8.0",
        "congestion: hot tile X3/Y3 2.67 core.mix",
        "congestion: hot tile X3/Y2 1.33 core.fsm",
        "congestion: hot tile X2/Y3 1.33 core.tx",
        "congestion: hot tile X4/Y3 1.33 core.rx",
        "congestion: hot tile X3/Y4 1.33 core.fsm"]


def test_one_tile_net_adds_nothing(tmp_path):
    cells = two_pin_cells()
    cells["core.tx.r"] = placed(5, 5, bel="SLICE_A", Q=[20])
    cells["core.tx.s"] = placed(5, 5, bel="SLICE_B", A=[20])
    cells["core.rx.e"] = placed(7, 7, Q=[21])
    cells["core.rx.f"] = unplaced(A=[21, 10])
    result = run(design(tmp_path, cells, {"tx_data": [10], "local": [20], "half_placed": [21]}))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 0 skipped, 3 tiles with demand"
    assert lines[1].endswith(" total 4.0")


def test_constants_are_ignored(tmp_path):
    cells = {"core.tx.q": placed(2, 3, Q=[10], A=["0"], B=["1"]),
             "core.rx.d": placed(4, 3, A=[10, "x"], B=["z"]),
             "core.tie.lo": placed(0, 0, A=["0"], B=["z"]),
             "core.tie.hi": placed(20, 20, A=["0"], B=["1"], C=["x"], D=["z"])}
    result = run(design(tmp_path, cells, {"tx_data": [10], "tie": ["0", "1"]}))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 0 skipped, 3 tiles with demand"
    assert lines[1].endswith(" total 4.0")


# skipped nets

def test_global_clocks_are_skipped(tmp_path):
    # the bit of clk takes its name from $glbnet$clk, which sorts first
    cells = {"clkgen.pll": placed(0, 0, Q=[30]),
             "core.tx.q": placed(2, 3, Q=[10], CLK=[30]), "core.rx.d": placed(4, 3, A=[10], CLK=[30]),
             "core.far": placed(20, 20, CLK=[30]),
             "video.pll": placed(0, 1, Q=[31]), "video.reg": placed(9, 9, CLK=[31])}
    nets = {"tx_data": [10], "clk": [30], "$glbnet$clk": [30], "$glbnet$pixel_clk": [31]}
    result = run(design(tmp_path, cells, nets))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 2 skipped, 3 tiles with demand"
    assert lines[1].endswith(" total 4.0")


def fanout_design(tmp_path):
    # p.Q, q.A and q.B make three pins on two cells
    cells = two_pin_cells()
    cells["core.p"] = placed(0, 0, Q=[41])
    cells["core.q"] = placed(5, 0, A=[41], B=[41])
    return design(tmp_path, cells, {"tx_data": [10], "spread": [41]})


def test_pins_over_the_limit_are_skipped(tmp_path):
    result = run(fanout_design(tmp_path), "--max-fanout", 2)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 1 skipped, 3 tiles with demand"
    assert lines[1].endswith(" total 4.0")


def test_pins_at_the_limit_are_added(tmp_path):
    # the spread net covers X0..X5 on Y0 and adds 7/6 to each tile
    result = run(fanout_design(tmp_path), "--max-fanout", 3)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 2 nets added, 0 skipped, 9 tiles with demand"
    assert lines[1].endswith(", mean 1.22 over tiles with demand, total 11.0")


def test_default_fanout_limit(tmp_path):
    # 2000 pins on reset_a and 2001 pins on reset_b
    cells = {"sync.a": placed(0, 0, Q=[60]), "sync.b": placed(0, 5, Q=[61])}
    for index in range(1999):
        cells["core.a%d" % index] = placed(1, 0, A=[60])
    for index in range(2000):
        cells["core.b%d" % index] = placed(1, 5, A=[61])
    path = design(tmp_path, cells, {"reset_a": [60], "reset_b": [61]})

    result = run(path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 1 skipped, 2 tiles with demand"
    assert lines[1].endswith(" total 3.0")

    result = run(path, "--max-fanout", 2001)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 2 nets added, 0 skipped, 4 tiles with demand"
    assert lines[1].endswith(" total 6.0")


# units

def test_units_and_hot_tiles(tmp_path):
    result = run(units_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result) == [
        "congestion: 2 nets added, 0 skipped, 5 tiles with demand",
        "congestion: peak 2.67 at X3/Y3, mean 1.60 over tiles with demand, total 8.0",
        "congestion: hot tile X3/Y3 2.67 io.pad",
        "congestion: hot tile X3/Y2 1.33 ctrl.fsm",
        "congestion: hot tile X2/Y3 1.33 core.g_lane[0]",
        "congestion: hot tile X4/Y3 1.33 core.g_lane[1]",
        "congestion: hot tile X3/Y4 1.33 ctrl",
        "congestion: unit core.g_lane[0] 60 cells, mean 2.00",
        "congestion: unit core.g_lane[1] 55 cells, mean 1.33",
        "congestion: unit core.bank[1.5] 50 cells, mean 0.53"]


def test_top_limits_both_lists(tmp_path):
    result = run(units_design(tmp_path), "--top", 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result)[2:] == [
        "congestion: hot tile X3/Y3 2.67 io.pad",
        "congestion: hot tile X3/Y2 1.33 ctrl.fsm",
        "congestion: unit core.g_lane[0] 60 cells, mean 2.00",
        "congestion: unit core.g_lane[1] 55 cells, mean 1.33"]


def test_depth_one(tmp_path):
    # core holds 165 cells whose tiles sum to a demand of 220
    result = run(units_design(tmp_path), "--depth", 1)
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result)[2:] == [
        "congestion: hot tile X3/Y3 2.67 io",
        "congestion: hot tile X3/Y2 1.33 ctrl",
        "congestion: hot tile X2/Y3 1.33 core",
        "congestion: hot tile X4/Y3 1.33 core",
        "congestion: hot tile X3/Y4 1.33 ctrl",
        "congestion: unit core 165 cells, mean 1.33"]


def test_depth_three_keeps_brackets_whole(tmp_path):
    result = run(units_design(tmp_path), "--depth", 3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert [line for line in results(result) if line.startswith("congestion: unit ")] == [
        "congestion: unit core.g_lane[0].lane 60 cells, mean 2.00",
        "congestion: unit core.g_lane[1].lane 55 cells, mean 1.33",
        "congestion: unit core.bank[1.5].ram 50 cells, mean 0.53"]


# output files

def test_json_report(tmp_path):
    report = tmp_path / "congestion.json"
    result = run(units_design(tmp_path), "--json", report)
    assert result.returncode == 0, result.stdout + result.stderr
    data = json.loads(report.read_text())
    assert data["peak"] == pytest.approx(8 / 3)
    assert data["peak_tile"] == [3, 3]
    assert data["mean"] == pytest.approx(1.6)
    assert data["total"] == pytest.approx(8.0)
    tiles = {key: value for key, value in data["tiles"].items() if value}
    assert tiles == pytest.approx({"3,3": 8 / 3, "2,3": 4 / 3, "4,3": 4 / 3, "3,2": 4 / 3, "3,4": 4 / 3})

    # units under 50 cells may be left out, but must be right when listed
    expected = {"core.g_lane[0]": (60, 2.0), "core.g_lane[1]": (55, 4 / 3), "core.bank[1.5]": (50, 8 / 15),
                "io.pad": (49, 8 / 3), "ctrl.fsm": (1, 4 / 3), "ctrl": (1, 4 / 3)}
    for name in ("core.g_lane[0]", "core.g_lane[1]", "core.bank[1.5]"):
        assert name in data["units"]
    for name, unit in data["units"].items():
        assert name in expected, name
        cells, mean = expected[name]
        assert unit["cells"] == cells, name
        assert unit["mean"] == pytest.approx(mean), name


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    chunks = []
    offset = 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        (crc,) = struct.unpack(">I", data[offset + 8 + length:offset + 12 + length])
        assert crc == zlib.crc32(kind + body) & 0xFFFFFFFF, kind
        chunks.append((kind, body))
        offset += 12 + length
    assert chunks[0][0] == b"IHDR" and len(chunks[0][1]) == 13
    assert chunks[-1][0] == b"IEND"
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    assert depth in (8, 16) and colour in (0, 2, 4, 6) and interlace == 0

    # undo the row filters
    channels = {0: 1, 2: 3, 4: 2, 6: 4}[colour]
    step = channels * depth // 8
    stride = width * step
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    assert len(raw) == height * (stride + 1)
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        assert kind in (0, 1, 2, 3, 4), kind
        for index in range(stride if kind else 0):
            left = line[index - step] if index >= step else 0
            up = previous[index]
            corner = previous[index - step] if index >= step else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                nearest = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + nearest[2]) & 0xFF
        rows.append(line)
        previous = line

    # keep the colour samples of each pixel, drop alpha
    size = depth // 8
    colours = 1 if colour in (0, 4) else 3
    pixels = {}
    for y, line in enumerate(rows):
        for x in range(width):
            base = x * step
            pixels[x, y] = tuple(int.from_bytes(line[base + size * sample:base + size * (sample + 1)], "big")
                                 for sample in range(colours))
    return width, height, (1 << depth) - 1, pixels


def test_png_heat_map(tmp_path):
    image = tmp_path / "congestion.png"
    result = run(units_design(tmp_path), "--png", image)
    assert result.returncode == 0, result.stdout + result.stderr
    width, height, white, pixels = read_png(image)
    assert (width, height) == (127 * 4, 96 * 4)

    # one white block at the peak, four grey blocks, black elsewhere
    lit = [xy for xy, value in pixels.items() if any(value)]
    peak = [xy for xy, value in pixels.items() if all(sample == white for sample in value)]
    assert len(lit) == 5 * 16
    assert len(peak) == 16
    left = min(x for x, y in peak)
    top = min(y for x, y in peak)
    assert left % 4 == 0 and top % 4 == 0
    assert set(peak) == {(left + x, top + y) for x in range(4) for y in range(4)}


def test_png_grows_past_the_device(tmp_path):
    cells = {"core.edge.q": placed(130, 100, Q=[10]), "core.edge.d": placed(130, 101, A=[10])}
    image = tmp_path / "congestion.png"
    result = run(design(tmp_path, cells, {"edge": [10]}), "--png", image)
    assert result.returncode == 0, result.stdout + result.stderr
    width, height, white, pixels = read_png(image)
    assert (width, height) == (131 * 4, 102 * 4)
    assert len([value for value in pixels.values() if any(value)]) == 2 * 16


# choice of module

def test_module_named_top_is_taken(tmp_path):
    local = {"shell.a": placed(5, 5, Q=[10]), "shell.b": placed(5, 5, A=[10])}
    path = write(tmp_path, {"shell": module(local, {"local": [10]}),
                            "top": module(two_pin_cells(), {"tx_data": [10]})})
    result = run(path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result)[0] == "congestion: 1 nets added, 0 skipped, 3 tiles with demand"


def test_only_module_is_taken(tmp_path):
    result = run(write(tmp_path, {"me_top": module(two_pin_cells(), {"tx_data": [10]})}))
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result)[0] == "congestion: 1 nets added, 0 skipped, 3 tiles with demand"


# inputs that must fail

def test_missing_file_fails(tmp_path):
    assert_failed(run(tmp_path / "absent.json"))


def test_unreadable_file_fails(tmp_path):
    path = tmp_path / "placed.json"
    path.write_text('{"modules": {"top": {"cells": ')
    assert_failed(run(path))


@pytest.mark.parametrize("content", [{"creator": "Next Generation Place and Route"}, {"modules": {}}])
def test_no_modules_fails(tmp_path, content):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(content))
    assert_failed(run(path))


def test_two_modules_without_top_fail(tmp_path):
    good = module(two_pin_cells(), {"tx_data": [10]})
    assert_failed(run(write(tmp_path, {"me_top": good, "shell": good})))


def test_no_placed_cell_fails(tmp_path):
    cells = {"core.tx.q": unplaced(Q=[10]), "core.rx.d": unplaced(A=[10])}
    assert_failed(run(design(tmp_path, cells, {"tx_data": [10]})))


def test_no_cells_fail(tmp_path):
    assert_failed(run(design(tmp_path, {}, {})))


def test_single_tile_design_fails(tmp_path):
    cells = {"core.tx.q": placed(5, 5, Q=[10]), "core.rx.d": placed(5, 5, bel="SLICE_B", A=[10])}
    assert_failed(run(design(tmp_path, cells, {"tx_data": [10]})))


def test_only_skipped_nets_fail(tmp_path):
    cells = {"clkgen.pll": placed(0, 0, Q=[30]), "core.reg": placed(9, 9, CLK=[30])}
    assert_failed(run(design(tmp_path, cells, {"$glbnet$clk": [30]})))


@pytest.mark.parametrize("bel", ["X3/Y/SLICE_A", "XA/Y4/SLICE_A", "X3.5/Y4/SLICE_A", "R4C5_SLICE_A", "X3/Y4"])
def test_malformed_bel_fails(tmp_path, bel):
    cells = two_pin_cells()
    cells["core.odd"] = {"type": "TRELLIS_SLICE", "attributes": {"NEXTPNR_BEL": bel}, "connections": {}}
    assert_failed(run(design(tmp_path, cells, {"tx_data": [10]})))
