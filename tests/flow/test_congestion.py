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
    # units under 50 cells may be left out, but must be right when listed
    expected = {"core.g_lane[0]": (60, 2.0), "core.g_lane[1]": (55, 4 / 3), "core.bank[1.5]": (50, 8 / 15),
                "io.pad": (49, 8 / 3), "ctrl.fsm": (1, 4 / 3), "ctrl": (1, 4 / 3)}
    assert_cross_report(data, expected, ("core.g_lane[0]", "core.g_lane[1]", "core.bank[1.5]"))


def assert_cross_report(data, expected, listed):
    assert data["peak"] == pytest.approx(8 / 3)
    assert data["peak_tile"] == [3, 3]
    assert data["mean"] == pytest.approx(1.6)
    assert data["total"] == pytest.approx(8.0)
    tiles = {key: value for key, value in data["tiles"].items() if value}
    assert tiles == pytest.approx({"3,3": 8 / 3, "2,3": 4 / 3, "4,3": 4 / 3, "3,2": 4 / 3, "3,4": 4 / 3})
    for name in listed:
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


# placement files with a separate netlist

def location(x, y, bel="SLICE_A"):
    return {"attributes": {"NEXTPNR_BEL": "X%d/Y%d/%s" % (x, y, bel)}}


def cell(kind, **ports):
    return {"type": kind, "attributes": {}, "connections": ports}


def placement(tmp_path, sites):
    return write(tmp_path, {"top": {"cells": sites}}, "placement.json")


def netlist(tmp_path, cells, nets):
    return design(tmp_path, cells, nets, "netlist.json")


def two_pin_netlist(tmp_path):
    cells = {"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10])}
    return netlist(tmp_path, cells, {"tx_data": [10]})


def assert_tx_data(result, receiver):
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 0 skipped, 3 tiles with demand"
    assert re.fullmatch(r"congestion: peak 1\.33 at X[234]/Y3, mean 1\.33 over tiles with demand, total 4\.0",
                        lines[1])
    assert lines[2] == "congestion: hot tile X2/Y3 1.33 core.tx"
    assert re.fullmatch(r"congestion: hot tile X3/Y3 1\.33( .*)?", lines[3])
    assert lines[4] == "congestion: hot tile X4/Y3 1.33 " + receiver
    assert len(lines) == 5


def test_netlist_cells_take_tiles_by_name(tmp_path):
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3)}
    assert_tx_data(run(placement(tmp_path, sites), "--netlist", two_pin_netlist(tmp_path)), "core.rx")


def test_split_cells_take_first_piece_in_sorted_order(tmp_path):
    # pieces are listed out of order, and only COMB0 and DPRAM0 give these two boxes
    cells = {"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.acc": cell("CCU2C", A0=[10]),
             "video.fb": cell("DPR16X4", DO0=[11]), "video.out.q": cell("TRELLIS_FF", D=[11])}
    sites = {"core.tx.q": location(2, 3),
             "core.acc$CCU2_COMB1": location(8, 3, "SLICE_B"), "core.acc$CCU2_COMB0": location(4, 3),
             "video.fb$DPRAM1": location(8, 7, "SLICE_B"), "video.fb$DPRAM0": location(7, 5),
             "video.fb$DPRAM_RAMW": location(9, 9, "SLICE_C"), "video.out.q": location(6, 4)}
    result = run(placement(tmp_path, sites), "--netlist",
                 netlist(tmp_path, cells, {"tx_data": [10], "pixel": [11]}))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 2 nets added, 0 skipped, 7 tiles with demand"
    assert re.fullmatch(r"congestion: peak 1\.33 at X[234]/Y3, mean 1\.14 over tiles with demand, total 8\.0",
                        lines[1])
    assert lines[2] == "congestion: hot tile X2/Y3 1.33 core.tx"
    assert re.fullmatch(r"congestion: hot tile X3/Y3 1\.33( .*)?", lines[3])
    assert lines[4] == "congestion: hot tile X4/Y3 1.33 core.acc"
    assert lines[5] == "congestion: hot tile X6/Y4 1.00 video.out"
    assert re.fullmatch(r"congestion: hot tile X7/Y4 1\.00( .*)?", lines[6])
    assert re.fullmatch(r"congestion: hot tile X6/Y5 1\.00( .*)?", lines[7])
    assert lines[8] == "congestion: hot tile X7/Y5 1.00 video.fb"
    assert len(lines) == 9


def test_exact_name_comes_before_pieces(tmp_path):
    cells = {"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.acc": cell("CCU2C", A0=[10])}
    sites = {"core.tx.q": location(2, 3), "core.acc$CCU2_COMB0": location(0, 3), "core.acc": location(4, 3)}
    result = run(placement(tmp_path, sites), "--netlist", netlist(tmp_path, cells, {"tx_data": [10]}))
    assert_tx_data(result, "core.acc")


def test_netlist_cells_without_tile_are_ignored(tmp_path):
    # core.sum.b$CCU2_COMB0 is a piece of core.sum.b, never of core.sum
    cells = {"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10], CE=[12]),
             "core.tap.q": cell("TRELLIS_FF", D=[10], Q=[12]), "core.sum": cell("CCU2C", A0=[10])}
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3),
             "core.sum.b$CCU2_COMB0": location(9, 9), "$PACKER_VCC_DRV": location(9, 8)}
    result = run(placement(tmp_path, sites), "--netlist",
                 netlist(tmp_path, cells, {"tx_data": [10], "tap_enable": [12]}))
    assert_tx_data(result, "core.rx")


def test_placement_alone_has_no_nets(tmp_path):
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3)}
    assert_failed(run(placement(tmp_path, sites)))


def test_connections_come_from_placement_without_netlist(tmp_path):
    cells = two_pin_cells()
    cells["ctrl.fsm.q"] = placed(7, 1)
    cells["ctrl.fsm.d"] = placed(7, 2)
    path = design(tmp_path, cells, {"tx_data": [10]})
    assert_tx_data(run(path), "core.rx")

    # the netlist ties only the fsm pair together
    source = {"core.tx.q": cell("TRELLIS_FF", Q=[20]), "core.rx.d": cell("TRELLIS_FF", D=[21]),
              "ctrl.fsm.q": cell("TRELLIS_FF", Q=[5]), "ctrl.fsm.d": cell("TRELLIS_FF", D=[5])}
    result = run(path, "--netlist", netlist(tmp_path, source, {"tx_data": [20], "rx_data": [21], "state": [5]}))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = results(result)
    assert lines[0] == "congestion: 1 nets added, 0 skipped, 2 tiles with demand"
    assert re.fullmatch(r"congestion: peak 1\.50 at X7/Y[12], mean 1\.50 over tiles with demand, total 3\.0",
                        lines[1])
    assert lines[2:] == ["congestion: hot tile X7/Y1 1.50 ctrl.fsm", "congestion: hot tile X7/Y2 1.50 ctrl.fsm"]


def test_netlist_module_named_top_is_taken(tmp_path):
    shell = module({"shell.a": cell("TRELLIS_FF", Q=[10]), "shell.b": cell("TRELLIS_FF", D=[10])}, {"local": [10]})
    top = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10])},
                 {"tx_data": [10]})
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3), "shell.a": location(5, 5),
             "shell.b": location(5, 9)}
    source = write(tmp_path, {"shell": shell, "top": top}, "netlist.json")
    assert_tx_data(run(placement(tmp_path, sites), "--netlist", source), "core.rx")


def test_only_netlist_module_is_taken(tmp_path):
    top = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10])},
                 {"tx_data": [10]})
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3)}
    source = write(tmp_path, {"me_top": top}, "netlist.json")
    assert_tx_data(run(placement(tmp_path, sites), "--netlist", source), "core.rx")


# units from netlist names, on the cross of units_design

def netlist_units_design(tmp_path):
    cells = {"core.lane.r0": cell("TRELLIS_FF", Q=[10]), "core.lane.r1": cell("TRELLIS_FF", D=[10]),
             "ctrl.fsm.state_q": cell("TRELLIS_FF", Q=[11]), "ctrl.fsm.next": cell("CCU2C", A0=[11])}
    sites = {"core.lane.r0": location(2, 3), "core.lane.r1": location(4, 3), "ctrl.fsm.state_q": location(3, 2),
             "ctrl.fsm.next$CCU2_COMB1": location(3, 8, "SLICE_B"), "ctrl.fsm.next$CCU2_COMB0": location(3, 4)}
    for index in range(2, 55):
        cells["core.lane.r%d" % index] = cell("TRELLIS_FF")
        sites["core.lane.r%d" % index] = location(4, 3)
    for index in range(10):
        cells["core.lane.debug%d" % index] = cell("TRELLIS_FF")
    for index in range(5):
        sites["core.lane.fill%d" % index] = location(3, 3)
    for index in range(50):
        cells["core.acc.s%d" % index] = cell("CCU2C")
        sites["core.acc.s%d$CCU2_COMB1" % index] = location(9, 9, "SLICE_B")
        sites["core.acc.s%d$CCU2_COMB0" % index] = location(3, 3)
    for index in range(30):
        cells["video.fb.m%d" % index] = cell("DPR16X4")
        sites["video.fb.m%d$DPRAM1" % index] = location(9, 9, "SLICE_B")
        sites["video.fb.m%d$DPRAM0" % index] = location(2, 3)
    sites["$PACKER_GND_DRV"] = location(3, 3)
    return placement(tmp_path, sites), netlist(tmp_path, cells, {"lane_data": [10], "fsm_state": [11]})


def test_units_count_placed_netlist_cells(tmp_path):
    # video.fb has 60 pieces but only 30 cells, so it stays off the list
    placement_path, netlist_path = netlist_units_design(tmp_path)
    result = run(placement_path, "--netlist", netlist_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert results(result) == [
        "congestion: 2 nets added, 0 skipped, 5 tiles with demand",
        "congestion: peak 2.67 at X3/Y3, mean 1.60 over tiles with demand, total 8.0",
        "congestion: hot tile X3/Y3 2.67 core.acc",
        "congestion: hot tile X3/Y2 1.33 ctrl.fsm",
        "congestion: hot tile X2/Y3 1.33 video.fb",
        "congestion: hot tile X4/Y3 1.33 core.lane",
        "congestion: hot tile X3/Y4 1.33 ctrl.fsm",
        "congestion: unit core.acc 50 cells, mean 2.67",
        "congestion: unit core.lane 55 cells, mean 1.33"]


def test_json_report_from_netlist(tmp_path):
    placement_path, netlist_path = netlist_units_design(tmp_path)
    report = tmp_path / "congestion.json"
    result = run(placement_path, "--netlist", netlist_path, "--json", report)
    assert result.returncode == 0, result.stdout + result.stderr
    data = json.loads(report.read_text())
    # placed cells missing from the netlist belong to no unit
    expected = {"core.acc": (50, 8 / 3), "core.lane": (55, 4 / 3), "video.fb": (30, 4 / 3), "ctrl.fsm": (2, 4 / 3)}
    assert_cross_report(data, expected, ("core.acc", "core.lane"))


# netlists that must fail

def test_missing_netlist_fails(tmp_path):
    path = design(tmp_path, two_pin_cells(), {"tx_data": [10]})
    assert_failed(run(path, "--netlist", tmp_path / "absent.json"))


def test_unreadable_netlist_fails(tmp_path):
    path = design(tmp_path, two_pin_cells(), {"tx_data": [10]})
    source = tmp_path / "netlist.json"
    source.write_text('{"creator": "Yosys", "modules": {"top": {"cells": ')
    assert_failed(run(path, "--netlist", source))


@pytest.mark.parametrize("content", [{"creator": "Yosys"}, {"creator": "Yosys", "modules": {}}])
def test_netlist_without_modules_fails(tmp_path, content):
    path = design(tmp_path, two_pin_cells(), {"tx_data": [10]})
    source = tmp_path / "netlist.json"
    source.write_text(json.dumps(content))
    assert_failed(run(path, "--netlist", source))


def test_netlist_of_another_design_fails(tmp_path):
    path = design(tmp_path, two_pin_cells(), {"tx_data": [10]})
    cells = {"audio.tx.q": cell("TRELLIS_FF", Q=[10]), "audio.rx.d": cell("TRELLIS_FF", D=[10])}
    assert_failed(run(path, "--netlist", netlist(tmp_path, cells, {"tx_data": [10]})))


def test_netlist_on_one_tile_fails(tmp_path):
    cells = {"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.acc": cell("CCU2C", A0=[10])}
    sites = {"core.tx.q": location(5, 5), "core.acc$CCU2_COMB0": location(5, 5, "SLICE_B"),
             "core.acc$CCU2_COMB1": location(6, 5, "SLICE_B")}
    assert_failed(run(placement(tmp_path, sites), "--netlist", netlist(tmp_path, cells, {"tx_data": [10]})))


# modules marked as top

YOSYS_TOP = {"top": "00000000000000000000000000000001"}
NUMBER_TOP = {"top": 1}
ZERO_STRING = {"top": "00000000000000000000000000000000"}
ZERO_NUMBER = {"top": 0}
MARKS = [(YOSYS_TOP, ZERO_STRING), (NUMBER_TOP, ZERO_NUMBER)]


def marked(body, attributes):
    body = {key: item for key, item in body.items() if key != "attributes"}
    if attributes is not None:
        body["attributes"] = attributes
    return body


def assert_no_top(result):
    assert_failed(result)
    lines = (result.stdout + result.stderr).splitlines()
    assert any(line.startswith("congestion: FAIL") and "none named top or marked as top" in line for line in lines)


def run_split(tmp_path, where, marks):
    # every module holds the same design, so only the choice itself can fail
    names = ("me_top", "shell", "video")
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3)}
    source = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10])},
                    {"tx_data": [10]})
    if where == "design":
        body = module(two_pin_cells(), {"tx_data": [10]})
        return run(write(tmp_path, {name: marked(body, mark) for name, mark in zip(names, marks)}))

    placement_modules = {"top": {"cells": sites}}
    if where == "placement":
        placement_modules = {name: marked({"cells": sites}, mark) for name, mark in zip(names, marks)}
    netlist_modules = {"top": source}
    if where == "netlist":
        netlist_modules = {name: marked(source, mark) for name, mark in zip(names, marks)}
    return run(write(tmp_path, placement_modules, "placement.json"), "--netlist",
               write(tmp_path, netlist_modules, "netlist.json"))


def shell_module():
    # a five tile column at 1.20 per tile, if this module were taken
    return module({"shell.a": placed(5, 5, Q=[10]), "shell.b": placed(5, 9, A=[10])}, {"local": [10]})


@pytest.mark.parametrize("mark, other", MARKS, ids=["yosys_string", "number"])
def test_module_marked_top_is_taken(tmp_path, mark, other):
    modules = {"shell": marked(shell_module(), None),
               "me_top": marked(module(two_pin_cells(), {"tx_data": [10]}), mark),
               "video": marked(shell_module(), other)}
    assert_tx_data(run(write(tmp_path, modules)), "core.rx")


@pytest.mark.parametrize("mark, other", MARKS, ids=["yosys_string", "number"])
def test_netlist_module_marked_top_is_taken(tmp_path, mark, other):
    # the wrong placement gives a 5 tile column, the wrong netlist a box of 56 tiles
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3), "core.far": location(9, 9)}
    spare = {"core.tx.q": location(5, 5), "core.rx.d": location(5, 9), "core.far": location(5, 7)}
    placement_path = write(tmp_path, {"shell": {"cells": spare}, "me_top": marked({"cells": sites}, mark),
                                      "video": marked({"cells": spare}, other)}, "placement.json")

    right = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10])},
                   {"tx_data": [10]})
    wrong = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.far": cell("TRELLIS_FF", D=[10])},
                   {"far_data": [10]})
    source = write(tmp_path, {"shell": marked(wrong, other), "me_top": marked(right, mark),
                              "video": marked(wrong, None)}, "netlist.json")
    assert_tx_data(run(placement_path, "--netlist", source), "core.rx")


@pytest.mark.parametrize("mark", [YOSYS_TOP, NUMBER_TOP], ids=["yosys_string", "number"])
def test_module_named_top_beats_marked_module(tmp_path, mark):
    modules = {"me_top": marked(shell_module(), mark),
               "top": marked(module(two_pin_cells(), {"tx_data": [10]}), None)}
    assert_tx_data(run(write(tmp_path, modules)), "core.rx")


def test_netlist_module_named_top_beats_marked_module(tmp_path):
    sites = {"core.tx.q": location(2, 3), "core.rx.d": location(4, 3), "core.far": location(9, 9)}
    spare = {"core.tx.q": location(5, 5), "core.rx.d": location(5, 9), "core.far": location(5, 7)}
    placement_path = write(tmp_path, {"me_top": marked({"cells": spare}, NUMBER_TOP), "top": {"cells": sites}},
                           "placement.json")

    right = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.rx.d": cell("TRELLIS_FF", D=[10])},
                   {"tx_data": [10]})
    wrong = module({"core.tx.q": cell("TRELLIS_FF", Q=[10]), "core.far": cell("TRELLIS_FF", D=[10])},
                   {"far_data": [10]})
    source = write(tmp_path, {"me_top": wrong, "top": marked(right, {})}, "netlist.json")
    assert_tx_data(run(placement_path, "--netlist", source), "core.rx")


@pytest.mark.parametrize("where", ["design", "placement", "netlist"])
@pytest.mark.parametrize("marks", [[YOSYS_TOP, YOSYS_TOP], [YOSYS_TOP, NUMBER_TOP]],
                         ids=["strings", "string_and_number"])
def test_two_modules_marked_top_fail(tmp_path, where, marks):
    assert_no_top(run_split(tmp_path, where, marks))


@pytest.mark.parametrize("where", ["design", "placement", "netlist"])
@pytest.mark.parametrize("attributes", [None, {}, ZERO_STRING, ZERO_NUMBER],
                         ids=["no_attributes", "no_top", "zero_string", "zero_number"])
def test_modules_without_top_fail(tmp_path, where, attributes):
    assert_no_top(run_split(tmp_path, where, [attributes] * 3))
