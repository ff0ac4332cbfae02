# Wire length by unit

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "wire_by_unit.py"
HEADER = ["| Group | Wire before | Nets before | Wire after | Nets after | Change |",
          "|---|---:|---:|---:|---:|---:|"]


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in args],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result


def table(result):
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[:2] == HEADER
    return lines[2:]


def counts(result):
    # group to (wire before, nets before, wire after, nets after)
    rows = {}
    for line in table(result)[:-1]:
        fields = [field.strip() for field in line.strip("|").split("|")]
        rows[fields[0]] = tuple(int(field) for field in fields[1:5])
    return rows


def assert_failed(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Traceback" not in result.stderr
    assert result.stdout == ""
    lines = result.stderr.splitlines()
    assert any(line.startswith("wire_by_unit: ") and message in line for line in lines), result.stderr


# netlist builders

def cell(kind="TRELLIS_FF", **ports):
    return {"type": kind, "attributes": {}, "connections": ports}


def location(x, y, bel="SLICE_A"):
    return {"attributes": {"NEXTPNR_BEL": "X%d/Y%d/%s" % (x, y, bel)}}


def write(path, modules):
    path.write_text(json.dumps({"modules": modules}))
    return path


def placement(tmp_path, sites, name="placed.json"):
    return write(tmp_path / name, {"top": {"cells": sites}})


def netlist(tmp_path, cells, nets, name="netlist.json"):
    netnames = {net: {"hide_name": 0, "bits": bits, "attributes": {}} for net, bits in nets.items()}
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells,
           "netnames": netnames}
    return write(tmp_path / name, {"top": top})


def two_pin_nets(tmp_path, spans, tag):
    # one net per name, driven from its first tile into its second
    cells, nets, sites = {}, {}, {}
    for bit, (name, first, second) in enumerate(spans, 10):
        cells[name + ".q"] = cell(Q=[bit])
        cells[name + ".d"] = cell(D=[bit])
        sites[name + ".q"] = location(*first)
        sites[name + ".d"] = location(*second)
        if name:
            nets[name] = [bit]
    return placement(tmp_path, sites, tag + "_placed.json"), netlist(tmp_path, cells, nets, tag + "_netlist.json")


# lane engines, a store bank, the shell and a packed carry, placed twice

def engine_netlist(tmp_path):
    cells = {"core.g_lane[0].lane.first_engine.acc": cell(Q=[10]),
             "core.g_lane[0].lane.first_engine.next": cell(D=[10], Q=[11]),
             "core.g_lane[1].lane.first_engine.acc": cell(D=[11]),
             "core.store.bank[2].ram": cell("DP16KD", DOA0=[20]),
             "core.store.bank[2].out": cell(D=[20]),
             "shell.sram.pad": cell("TRELLIS_IO", O=[30]),
             "shell.sram.reg": cell(D=[30]),
             "core.reference.mean": cell(Q=[40]),
             "core.reference.sum": cell("CCU2C", A0=[40])}
    nets = {"core.g_lane[0].lane.first_engine.sum": [10],
            "core.g_lane[0].lane.first_engine.carry": [11],
            "core.store.bank[2].rd_data": [20],
            "shell.sram.dq": [30],
            "core.reference.mean": [40]}
    return netlist(tmp_path, cells, nets)


def engine_placement(tmp_path, name, engine, bank, shell, carry):
    sites = {"core.g_lane[0].lane.first_engine.acc": location(*engine[0]),
             "core.g_lane[0].lane.first_engine.next": location(*engine[1]),
             "core.g_lane[1].lane.first_engine.acc": location(*engine[2]),
             "core.store.bank[2].ram": location(*bank[0]),
             "core.store.bank[2].out": location(*bank[1]),
             "shell.sram.pad": location(*shell[0]),
             "shell.sram.reg": location(*shell[1]),
             "core.reference.mean": location(5, 5),
             "core.reference.sum$CCU2_COMB0": location(*carry),
             "core.reference.sum$CCU2_COMB1": location(*carry, bel="SLICE_B")}
    return placement(tmp_path, sites, name)


def engine_runs(tmp_path):
    # engine 2 + 4 before and 6 + 6 after, bank 3 then 1, shell 3 then 5, carry 1 then on the tile of mean
    source = engine_netlist(tmp_path)
    before = engine_placement(tmp_path, "before.json", [(2, 3), (4, 3), (4, 7)], [(10, 10), (11, 12)],
                              [(0, 20), (3, 20)], (6, 5))
    after = engine_placement(tmp_path, "after.json", [(2, 3), (5, 6), (1, 8)], [(10, 10), (10, 11)],
                             [(0, 20), (3, 22)], (5, 5))
    return before, source, after, source


ENGINE_ROWS = ["| core.g_lane[].lane.first_engine | 6 | 2 | 12 | 2 | +6 |",
               "| shell | 3 | 1 | 5 | 1 | +2 |",
               "| core.reference | 1 | 1 | 0 | 0 | -1 |",
               "| core.store.bank[2].rd_data | 3 | 1 | 1 | 1 | -2 |"]
ENGINE_TOTAL = "| Total | 13 | 5 | 18 | 4 | +5 |"


# sums and order

def test_sums_by_hand(tmp_path):
    assert table(run(*engine_runs(tmp_path))) == ENGINE_ROWS + [ENGINE_TOTAL]


def test_rows_keep_the_total(tmp_path):
    assert table(run(*engine_runs(tmp_path), "--rows", 2)) == ENGINE_ROWS[:2] + [ENGINE_TOTAL]


def test_rows_past_the_end(tmp_path):
    assert table(run(*engine_runs(tmp_path), "--rows", 40)) == ENGINE_ROWS + [ENGINE_TOTAL]


def test_progress_goes_to_stderr(tmp_path):
    result = run(*engine_runs(tmp_path))
    assert result.returncode == 0, result.stderr
    lines = result.stderr.splitlines()
    assert lines
    for line in lines:
        assert line.startswith("wire_by_unit: "), line
    assert "wire_by_unit: 9 cells placed, 5 nets added, 0 skipped over 500 pins, wire 13" in lines
    assert "wire_by_unit: 9 cells placed, 4 nets added, 0 skipped over 500 pins, wire 18" in lines


def test_equal_change_sorts_by_name(tmp_path):
    # four groups grow by 1 and four stay, so an order left to the hash seed would rarely pass
    rising = ["core.zeta", "core.alpha", "core.kappa", "core.delta"]
    steady = ["core.mid", "core.beta", "core.omega", "core.gamma"]
    spans_before = [(name, (0, 0), (1, 0)) for name in rising] + [(name, (3, 3), (4, 4)) for name in steady]
    spans_after = [(name, (0, 0), (1, 1)) for name in rising] + [(name, (7, 7), (8, 8)) for name in steady]
    spans_before.append(("core.gone", (0, 0), (0, 1)))
    spans_after.append(("core.new", (0, 0), (2, 1)))
    result = run(*two_pin_nets(tmp_path, spans_before, "before"), *two_pin_nets(tmp_path, spans_after, "after"))
    assert table(result) == ["| core.new | 0 | 0 | 3 | 1 | +3 |",
                             "| core.alpha | 1 | 1 | 2 | 1 | +1 |",
                             "| core.delta | 1 | 1 | 2 | 1 | +1 |",
                             "| core.kappa | 1 | 1 | 2 | 1 | +1 |",
                             "| core.zeta | 1 | 1 | 2 | 1 | +1 |",
                             "| core.beta | 2 | 1 | 2 | 1 | +0 |",
                             "| core.gamma | 2 | 1 | 2 | 1 | +0 |",
                             "| core.mid | 2 | 1 | 2 | 1 | +0 |",
                             "| core.omega | 2 | 1 | 2 | 1 | +0 |",
                             "| core.gone | 1 | 1 | 0 | 0 | -1 |",
                             "| Total | 13 | 9 | 19 | 9 | +6 |"]


# grouping

GROUPS = [("core.g_lane[3].lane.first_engine.sum", "core.g_lane[].lane.first_engine"),
          ("core.g_lane[12].lane.first_engine", "core.g_lane[].lane.first_engine"),
          ("core.g_scaler[1].scaler.taps.q", "core.g_scaler[].scaler.taps"),
          ("core.g_lane[3].lane", "core.g_lane"),
          ("core.store.bank[2].rd_data", "core.store.bank[2].rd_data"),
          ("core.store.bank[7].rd_data", "core.store.bank[7].rd_data"),
          ("core.store.bank[7]", "core.store.bank[7]"),
          ("core.store.wr_addr", "core.store.wr_addr"),
          ("core.store.fifo.level.count", "core.store.fifo.level"),
          ("core.reference.mean", "core.reference"),
          ("shell.sram.dq", "shell"),
          ("shell", "shell"),
          ("video.timing.hsync", "other"),
          ("$auto$alumacc.cc:485:replace_alu$1204.X", "other"),
          ("", "other")]


def test_groups_from_net_names(tmp_path):
    # an empty name leaves its bit out of netnames
    before = two_pin_nets(tmp_path, [(name, (0, 0), (1, 0)) for name, _ in GROUPS], "before")
    after = two_pin_nets(tmp_path, [(name, (0, 0), (2, 1)) for name, _ in GROUPS], "after")
    expected = {}
    for _, group in GROUPS:
        nets = expected.get(group, (0, 0, 0, 0))[1] + 1
        expected[group] = (nets, nets, 3 * nets, nets)
    assert counts(run(*before, *after)) == expected


# nets left out

def test_nets_on_one_tile_add_nothing(tmp_path):
    # local stays on X5/Y5, half has one cell outside the placement
    cells = {"core.lane.a": cell(Q=[10, 11]), "core.lane.b": cell(D=[10]),
             "core.lane.c": cell(D=[11]), "core.lane.e": cell(Q=[12]),
             "core.lane.f": cell(Q=[13]), "core.lane.g": cell(D=[13])}
    sites = {"core.lane.a": location(5, 5), "core.lane.b": location(5, 5, "SLICE_B"),
             "core.lane.c": location(7, 8), "core.lane.e": location(9, 9)}
    source = netlist(tmp_path, cells, {"core.lane.local": [10], "core.lane.sum": [11], "core.lane.half": [12, 13]})
    placed = placement(tmp_path, sites)
    assert table(run(placed, source, placed, source)) == ["| core.lane | 5 | 1 | 5 | 1 | +0 |",
                                                          "| Total | 5 | 1 | 5 | 1 | +0 |"]


def pin_limit_run(tmp_path):
    # sync_a has 500 pins, sync_b 501 and sync_c 500 placed and one unplaced
    cells = {"core.sync_a.q": cell(Q=[10]), "core.sync_b.q": cell(Q=[11]), "core.sync_c.q": cell(Q=[12]),
             "core.sync_c.spare": cell(D=[12])}
    sites = {"core.sync_a.q": location(0, 0), "core.sync_b.q": location(0, 5), "core.sync_c.q": location(0, 9)}
    for index in range(500):
        if index < 499:
            cells["core.sync_a.d%d" % index] = cell(D=[10])
            sites["core.sync_a.d%d" % index] = location(1, 0)
            cells["core.sync_c.d%d" % index] = cell(D=[12])
            sites["core.sync_c.d%d" % index] = location(4, 9)
        cells["core.sync_b.d%d" % index] = cell(D=[11])
        sites["core.sync_b.d%d" % index] = location(3, 5)
    source = netlist(tmp_path, cells, {"core.sync_a.reset": [10], "core.sync_b.reset": [11],
                                       "core.sync_c.reset": [12]})
    return placement(tmp_path, sites), source


def test_pin_limit(tmp_path):
    placed, source = pin_limit_run(tmp_path)
    result = run(placed, source, placed, source)
    assert table(result) == ["| core.sync_a | 1 | 1 | 1 | 1 | +0 |", "| Total | 1 | 1 | 1 | 1 | +0 |"]
    assert "wire_by_unit: 1501 cells placed, 1 nets added, 2 skipped over 500 pins, wire 1" in result.stderr


# inputs that must fail

@pytest.mark.parametrize("position", range(4))
def test_missing_file_fails(tmp_path, position):
    args = list(engine_runs(tmp_path))
    args[position] = tmp_path / "absent.json"
    assert_failed(run(*args), "no file %s" % args[position])


@pytest.mark.parametrize("position", range(4))
def test_truncated_file_fails(tmp_path, position):
    args = list(engine_runs(tmp_path))
    args[position] = tmp_path / "truncated.json"
    args[position].write_text('{"modules": {"top": {"cells": ')
    assert_failed(run(*args), "is not JSON")


@pytest.mark.parametrize("content", [{"creator": "Yosys"}, {"modules": {}}, []])
def test_file_without_modules_fails(tmp_path, content):
    args = list(engine_runs(tmp_path))
    args[3] = tmp_path / "empty.json"
    args[3].write_text(json.dumps(content))
    assert_failed(run(*args), "has no modules")


def test_cells_not_an_object_fail(tmp_path):
    args = list(engine_runs(tmp_path))
    args[0] = write(tmp_path / "list.json", {"top": {"cells": [1, 2]}})
    assert_failed(run(*args), "is not a placement")
    args = list(engine_runs(tmp_path))
    args[1] = write(tmp_path / "list.json", {"top": {"cells": [1, 2], "netnames": {}}})
    assert_failed(run(*args), "is not a netlist")


def test_odd_bit_fails(tmp_path):
    args = list(engine_runs(tmp_path))
    args[3] = netlist(tmp_path, {"core.lane.q": cell(Q=[1.5])}, {}, "odd.json")
    assert_failed(run(*args), "cell core.lane.q port Q has bit 1.5")


def test_malformed_bel_fails(tmp_path):
    args = list(engine_runs(tmp_path))
    args[2] = placement(tmp_path, {"core.odd": {"attributes": {"NEXTPNR_BEL": "R4C5_SLICE_A"}}}, "odd.json")
    assert_failed(run(*args), "not X<x>/Y<y>/<bel>")


def test_placement_without_placed_cell_fails(tmp_path):
    args = list(engine_runs(tmp_path))
    args[2] = placement(tmp_path, {"core.lane.q": {"attributes": {}}}, "unplaced.json")
    assert_failed(run(*args), "no placed cell in %s" % args[2])


def test_netlist_of_another_design_fails(tmp_path):
    args = list(engine_runs(tmp_path))
    args[1] = netlist(tmp_path, {"audio.tx.q": cell(Q=[10]), "audio.rx.d": cell(D=[10])}, {"tx": [10]}, "audio.json")
    assert_failed(run(*args), "no cell of %s is placed in %s" % (args[1], args[0]))


def test_nets_on_one_tile_only_fail(tmp_path):
    args = list(engine_runs(tmp_path))
    args[2], args[3] = two_pin_nets(tmp_path, [("core.lane.sum", (4, 4), (4, 4))], "after")
    assert_failed(run(*args), "no net of %s spans two placed tiles in %s" % (args[3], args[2]))


def test_nets_over_the_pin_limit_only_fail(tmp_path):
    placed, source = pin_limit_run(tmp_path)
    cells = json.loads(source.read_text())["modules"]["top"]["cells"]
    del cells["core.sync_a.q"]
    busy = netlist(tmp_path, cells, {"core.sync_b.reset": [11], "core.sync_c.reset": [12]}, "busy.json")
    assert_failed(run(placed, busy, placed, source), "no net of %s spans two placed tiles" % busy)


def test_rows_below_one_are_refused(tmp_path):
    result = run(*engine_runs(tmp_path), "--rows", 0)
    assert result.returncode == 2
    assert "Traceback" not in result.stderr
    assert result.stdout == ""
