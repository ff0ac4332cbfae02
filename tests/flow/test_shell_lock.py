# Shell lock extraction and comparison

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "shell_lock.py"

OUTPUTS = {"F", "FCO", "Q", "OFX", "O", "CLKO", "CLKOP", "DO0"}


def cell(kind, site, **connections):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": site},
            "port_directions": {port: "output" if port in OUTPUTS else "input" for port in connections},
            "connections": {port: [bit] for port, bit in connections.items()}}


def design(carry="$nextpnr_CCU2C_5", core_flop="core.stage.valid_TRELLIS_FF_Q", route="X67/Y95/G_HPBX0000;;1"):
    # a shell carry chain fed by two packer carry cells, a LUT-FF pair, a shell LUT into a core
    # flip-flop, and one cell of every other kind the comparison covers
    cells = {
        "shell.count_LUT4_Z": cell("TRELLIS_COMB", "X5/Y3/SLICEA.K0", F=10),
        "shell.count_TRELLIS_FF_Q": cell("TRELLIS_FF", "X5/Y3/SLICEA.FF0", DI=10, Q=11),
        carry + "$CCU2_COMB0": cell("TRELLIS_COMB", "X6/Y3/SLICEA.K0", FCO=20),
        carry + "$CCU2_COMB1": cell("TRELLIS_COMB", "X6/Y3/SLICEA.K1", FCI=20, FCO=21),
        "shell.sum$CCU2_COMB0": cell("TRELLIS_COMB", "X6/Y3/SLICEB.K0", FCI=21, A=11),
        "shell.vid_valid_LUT4_Z": cell("TRELLIS_COMB", "X8/Y90/SLICEC.K1", F=30),
        core_flop: cell("TRELLIS_FF", "X8/Y90/SLICEC.FF1", DI=30),
        "core.x_LUT4_Z": cell("TRELLIS_COMB", "X60/Y40/SLICEA.K0", A=30),
        "shell.mac.mem.ram": cell("DP16KD", "X40/Y5/DP16KD"),
        "shell.pll1.pll": cell("EHXPLLL", "X1/Y4/EHXPLL_UL", CLKOP=40),
        "$gbuf$core_clk": cell("DCCA", "X67/Y0/TDCC0", CLKI=40, CLKO=41),
        "vid_pclk$tr_io": cell("TRELLIS_IO", "X67/Y95/PIOA", O=50),
        "sa_a[0]$tr_io$IOL": cell("SIOLOGIC", "X6/Y0/SIOLOGICA"),
        "eth_rxd[0]$tr_io$IOL": cell("IOLOGIC", "X0/Y47/IOLOGICB"),
    }
    nets = {"vid_pclk$TRELLIS_IO_IN": {"bits": [50], "attributes": {"ROUTING": route}}}
    return {"modules": {"me_top": {"cells": cells, "netnames": nets}}}


def variant_b():
    # the same shell with the packer's carry cells and the core flip-flop under other names
    return design(carry="$nextpnr_CCU2C_9", core_flop="core.other_TRELLIS_FF_Q")


def write(tmp_path, name, content):
    path = tmp_path / name
    path.write_text(json.dumps(content))
    return path


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in args],
                            capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    print(output)
    return result.returncode, output


def compare(tmp_path, second, *options):
    first = write(tmp_path, "a.json", design())
    return run("compare", first, write(tmp_path, "b.json", second), *options)


def moved(name, site, variant=None):
    changed = copy.deepcopy(variant or variant_b())
    changed["modules"]["me_top"]["cells"][name]["attributes"]["NEXTPNR_BEL"] = site
    return changed


def test_extract_writes_shell_and_cluster_members(tmp_path):
    lock_path = tmp_path / "lock.json"
    code, output = run("extract", write(tmp_path, "a.json", design()), lock_path, "--label", "A_seed1")
    assert code == 0, output
    assert "10 shell, I/O and clock cells, 3 other cells of shell clusters and 1 pixel clock nets" in output
    lock = json.loads(lock_path.read_text())
    assert lock["generated"].startswith("by flow/shell_lock.py extract")
    assert lock["sites"]["shell.count_TRELLIS_FF_Q"] == "X5/Y3/SLICEA.FF0"
    assert lock["sites"]["shell.mac.mem.ram"] == "X40/Y5/DP16KD"
    assert lock["sites"]["$gbuf$core_clk"] == "X67/Y0/TDCC0"
    assert "core.x_LUT4_Z" not in lock["sites"]
    assert lock["members"] == {
        "shell.sum$CCU2_COMB0 FCI<FCO": "X6/Y3/SLICEA.K1",
        "shell.sum$CCU2_COMB0 FCI<FCO FCI<FCO": "X6/Y3/SLICEA.K0",
        "shell.vid_valid_LUT4_Z F>DI": "X8/Y90/SLICEC.FF1",
    }


def test_extract_of_an_unrouted_reference_needs_placement_option(tmp_path):
    unrouted = design()
    unrouted["modules"]["me_top"]["netnames"] = {}
    reference = write(tmp_path, "a.json", unrouted)
    code, output = run("extract", reference, tmp_path / "lock.json")
    assert code == 1 and "no routed pixel clock net" in output
    code, output = run("extract", reference, tmp_path / "lock.json", "--placement")
    assert code == 0, output


def test_extract_without_shell_fails(tmp_path):
    empty = {"modules": {"me_top": {"cells": {"core.x_LUT4_Z": cell("TRELLIS_COMB", "X1/Y1/SLICEA.K0")}}}}
    code, output = run("extract", write(tmp_path, "a.json", empty), tmp_path / "lock.json")
    assert code == 1 and "no shell cells" in output


def test_same_shell_passes(tmp_path):
    changed = moved("core.x_LUT4_Z", "X70/Y50/SLICED.K1")
    code, output = compare(tmp_path, changed)
    assert code == 0, output
    assert "shell fabric 7, 0 differ; shell EBR and other 1, 0 differ" in output
    assert "PLL 1, 0 differ; I/O 3, 0 differ; clock 1, 0 differ" in output
    assert "pixel clock nets 1, 0 differ" in output
    assert "PASS, 0 differences" in output


def test_route_order_and_strength_do_not_count(tmp_path):
    # a locked route comes back with another strength and in the order it was bound
    first = design(route="X67/Y95/G_HPBX0000;;1;X67/Y94/G_HPBX0001;X67/Y94/G_HPBX0000->G_HPBX0001;1")
    second = design(route="X67/Y94/G_HPBX0001;X67/Y94/G_HPBX0000->G_HPBX0001;4;X67/Y95/G_HPBX0000;;4")
    code, output = run("compare", write(tmp_path, "a.json", first), write(tmp_path, "b.json", second))
    assert code == 0, output
    assert "pixel clock nets 1, 0 differ" in output


def test_placement_compare_leaves_routes_out(tmp_path):
    changed = variant_b()
    changed["modules"]["me_top"]["netnames"] = {}
    code, output = compare(tmp_path, changed, "--placement")
    assert code == 0, output
    assert "pixel clock route not compared (placement)" in output


BAD = {
    "moved shell flip-flop": (moved("shell.count_TRELLIS_FF_Q", "X5/Y3/SLICEB.FF0"), "shell.count_TRELLIS_FF_Q"),
    "moved packer carry cell": (moved("$nextpnr_CCU2C_9$CCU2_COMB0", "X7/Y3/SLICEA.K0"), "FCI<FCO FCI<FCO"),
    "moved core flip-flop of a shell LUT": (moved("core.other_TRELLIS_FF_Q", "X9/Y90/SLICEC.FF1"), "F>DI"),
    "moved EBR": (moved("shell.mac.mem.ram", "X40/Y14/DP16KD"), "shell.mac.mem.ram"),
    "moved PLL": (moved("shell.pll1.pll", "X125/Y4/EHXPLL_UR"), "PLL shell.pll1.pll"),
    "moved DCC": (moved("$gbuf$core_clk", "X67/Y0/TDCC1"), "clock $gbuf$core_clk"),
    "moved IOLOGIC": (moved("eth_rxd[0]$tr_io$IOL", "X0/Y47/IOLOGICA"), "I/O eth_rxd[0]"),
    "moved SIOLOGIC": (moved("sa_a[0]$tr_io$IOL", "X6/Y0/SIOLOGICB"), "I/O sa_a[0]"),
    "rerouted pixel clock": (design(route="X67/Y95/G_HPBX0100;;1"), "routed differently"),
}


@pytest.mark.parametrize("name", BAD)
def test_bad_shell_fails(tmp_path, name):
    second, message = BAD[name]
    code, output = compare(tmp_path, second)
    assert code == 1, output
    assert "FAIL" in output
    assert any(message in line for line in output.splitlines())


def test_missing_shell_cell_fails(tmp_path):
    changed = variant_b()
    del changed["modules"]["me_top"]["cells"]["shell.count_LUT4_Z"]
    code, output = compare(tmp_path, changed)
    assert code == 1, output
    assert "shell.count_LUT4_Z: X5/Y3/SLICEA.K0 against None" in output


def test_reference_without_dcc_fails(tmp_path):
    reference = design()
    del reference["modules"]["me_top"]["cells"]["$gbuf$core_clk"]
    code, output = run("compare", write(tmp_path, "a.json", reference), write(tmp_path, "b.json", reference))
    assert code == 1, output
    assert "clock: none in the reference" in output


def lock_of(tmp_path):
    lock_path = tmp_path / "lock.json"
    code, output = run("extract", write(tmp_path, "ref.json", design()), lock_path, "--label", "A_seed1")
    assert code == 0, output
    return lock_path


def test_check_against_lock_passes(tmp_path):
    lock_path = lock_of(tmp_path)
    code, output = run("check", lock_path, write(tmp_path, "b.json", moved("core.x_LUT4_Z", "X70/Y50/SLICED.K1")))
    assert code == 0, output
    assert "PLL 1, 0 differ; I/O 3, 0 differ; clock 1, 0 differ" in output
    assert "pixel clock route vid_pclk$TRELLIS_IO_IN 0 pips, 0 differ" in output
    assert "PASS, 0 differences" in output


def test_check_counts_a_flip_flop_the_reference_lacks(tmp_path):
    # variant B pairs a core flip-flop with a shell LUT whose output drove no flip-flop in A
    lock_path = lock_of(tmp_path)
    changed = variant_b()
    cells = changed["modules"]["me_top"]["cells"]
    cells["shell.count_LUT4_Z"]["connections"]["F"] = [10]
    cells["core.new_TRELLIS_FF_Q"] = cell("TRELLIS_FF", "X6/Y3/SLICEB.FF0", DI=60)
    cells["shell.sum$CCU2_COMB0"]["connections"]["F"] = [60]
    cells["shell.sum$CCU2_COMB0"]["port_directions"]["F"] = "output"
    code, output = run("check", lock_path, write(tmp_path, "b.json", changed))
    assert code == 0, output
    assert "1 cluster members beside shell cells that the lock does not hold" in output


@pytest.mark.parametrize("name", BAD)
def test_check_bad_shell_fails(tmp_path, name):
    second, message = BAD[name]
    code, output = run("check", lock_of(tmp_path), write(tmp_path, "b.json", second))
    assert code == 1, output
    assert "FAIL" in output
    assert any(message.split(" ")[-1] in line for line in output.splitlines())


def test_check_shell_cell_outside_the_lock_fails(tmp_path):
    changed = variant_b()
    changed["modules"]["me_top"]["cells"]["shell.extra_LUT4_Z"] = cell("TRELLIS_COMB", "X9/Y3/SLICEA.K0")
    code, output = run("check", lock_of(tmp_path), write(tmp_path, "b.json", changed))
    assert code == 1, output
    assert "shell.extra_LUT4_Z at X9/Y3/SLICEA.K0 is not in the lock" in output


def test_check_lock_without_pixel_route_fails(tmp_path):
    lock_path = lock_of(tmp_path)
    lock = json.loads(lock_path.read_text())
    lock["pixel_clock_routes"] = {}
    lock_path.write_text(json.dumps(lock))
    code, output = run("check", lock_path, write(tmp_path, "b.json", variant_b()))
    assert code == 1, output
    assert "the lock holds no pixel clock route" in output


ROUTE = ("X67/Y95/JPADDI_PIO;;1;X67/Y95/JDIA;X67/Y95/0_0_JPADDI_PIO->0_0_JDIA;1;"
         "X0/Y0/G_CLKI_BDCC0;X67/Y95/-67_-95_JDIA->-67_-95_G_CLKI_BDCC0;1;")
LOCKED = ROUTE.replace(";1;", ";5;")


def placement_lock(tmp_path):
    lock_path = tmp_path / "lock.json"
    code, output = run("extract", write(tmp_path, "ref.json", design()), lock_path, "--placement", "--label", "A_seed1")
    assert code == 0, output
    assert json.loads(lock_path.read_text())["pixel_clock_routes"] == {}
    return lock_path


def test_route_is_added_to_the_lock(tmp_path):
    lock_path = placement_lock(tmp_path)
    code, output = run("route", lock_path, write(tmp_path, "routed.json", design(route=ROUTE)), "--label", "A_seed1_locked")
    assert code == 0, output
    assert "route of vid_pclk$TRELLIS_IO_IN with 2 pips written to" in output
    lock = json.loads(lock_path.read_text())
    assert lock_path.read_text().splitlines()[1].startswith('"generated": "by flow/shell_lock.py extract')
    assert "pixel clock route by flow/shell_lock.py route (make shell-lock-route)" in lock["generated"]
    assert lock["generated"].endswith("regenerate, do not edit")
    assert lock["pixel_clock_routes"] == {"vid_pclk$TRELLIS_IO_IN": ROUTE}
    assert lock["route_source"] == "A_seed1_locked"

    # the same route bound at locked strength passes, the global net behind the buffer is not compared
    again = design(route=LOCKED)
    again["modules"]["me_top"]["netnames"]["$glbnet$vid_pclk$TRELLIS_IO_IN"] = {
        "bits": [51], "attributes": {"ROUTING": "X30/Y60/G_HPBX0000;;5"}}
    code, output = run("check", lock_path, write(tmp_path, "b.json", again))
    assert code == 0, output
    assert "pixel clock route vid_pclk$TRELLIS_IO_IN 2 pips, 0 differ" in output

    # adding the route again replaces it and keeps one generated line
    code, output = run("route", lock_path, write(tmp_path, "routed.json", design(route=ROUTE)), "--label", "again")
    assert code == 0, output
    assert json.loads(lock_path.read_text())["generated"].count("pixel clock route") == 1


def test_one_other_pip_fails_the_check(tmp_path):
    lock_path = placement_lock(tmp_path)
    code, output = run("route", lock_path, write(tmp_path, "routed.json", design(route=ROUTE)))
    assert code == 0, output
    detour = ROUTE.replace("0_0_JPADDI_PIO->0_0_JDIA", "0_0_JPADDI_PIO->0_0_JDIB")
    code, output = run("check", lock_path, write(tmp_path, "b.json", design(route=detour)))
    assert code == 1, output
    assert "pixel clock net vid_pclk$TRELLIS_IO_IN is routed differently, 1 of the lock's 3 wires or pips missing, 1 added" in output
    assert "pixel clock route vid_pclk$TRELLIS_IO_IN 2 pips, 2 differ" in output


def test_route_from_a_run_off_the_lock_fails(tmp_path):
    lock_path = placement_lock(tmp_path)
    off = moved("$gbuf$core_clk", "X67/Y0/TDCC1", design(route=ROUTE))
    code, output = run("route", lock_path, write(tmp_path, "routed.json", off))
    assert code == 1, output
    assert "$gbuf$core_clk: X67/Y0/TDCC1 here, X67/Y0/TDCC0 in the lock" in output
    assert "was not placed on the lock, 1 differences" in output
    assert json.loads(lock_path.read_text())["pixel_clock_routes"] == {}


def test_route_from_an_unrouted_run_fails(tmp_path):
    lock_path = placement_lock(tmp_path)
    unrouted = design(route=" ")
    code, output = run("route", lock_path, write(tmp_path, "routed.json", unrouted))
    assert code == 1, output
    assert "no routed pixel clock net" in output


def with_pixel_buffer(placed, site="X67/Y95/BDCC0"):
    placed["modules"]["me_top"]["cells"]["$gbuf$vid_pclk$TRELLIS_IO_IN"] = cell("DCCA", site, CLKI=50, CLKO=51)
    return placed


def routed_lock(tmp_path):
    lock_path = tmp_path / "earlier.json"
    code, output = run("extract", write(tmp_path, "ref.json", with_pixel_buffer(design())), lock_path,
                       "--placement", "--label", "A_seed1")
    assert code == 0, output
    code, output = run("route", lock_path, write(tmp_path, "routed.json", with_pixel_buffer(design(route=ROUTE))),
                       "--label", "A_seed1_locked")
    assert code == 0, output
    return lock_path


def test_route_is_kept_while_pad_and_buffer_stay(tmp_path):
    earlier = routed_lock(tmp_path)
    new = tmp_path / "new.json"
    placed = write(tmp_path, "placed.json", with_pixel_buffer(moved("shell.count_TRELLIS_FF_Q", "X5/Y4/SLICEA.FF0", design())))
    code, output = run("extract", placed, new, "--placement", "--keep-route", earlier, "--label", "A_seed1_new")
    assert code == 0, output
    assert "route of vid_pclk$TRELLIS_IO_IN with 2 pips kept" in output
    lock = json.loads(new.read_text())
    assert lock["pixel_clock_routes"] == {"vid_pclk$TRELLIS_IO_IN": ROUTE}
    assert lock["route_source"] == "A_seed1_locked"
    assert lock["source"] == "A_seed1_new"
    assert lock["sites"]["shell.count_TRELLIS_FF_Q"] == "X5/Y4/SLICEA.FF0"
    assert "pixel clock route kept from the earlier" in lock["generated"]
    assert lock["generated"].endswith("regenerate, do not edit")

    # a run on the new lock with that route passes the check
    code, output = run("check", new, write(tmp_path, "b.json", with_pixel_buffer(
        moved("shell.count_TRELLIS_FF_Q", "X5/Y4/SLICEA.FF0", design(route=LOCKED)))))
    assert code == 0, output


@pytest.mark.parametrize("name, site", [("$gbuf$vid_pclk$TRELLIS_IO_IN", "X68/Y95/BDCC1"),
                                        ("vid_pclk$tr_io", "X70/Y95/PIOA")])
def test_route_is_not_kept_when_its_ends_move(tmp_path, name, site):
    earlier = routed_lock(tmp_path)
    new = tmp_path / "new.json"
    placed = write(tmp_path, "placed.json", moved(name, site, with_pixel_buffer(design())))
    code, output = run("extract", placed, new, "--placement", "--keep-route", earlier)
    assert code == 1, output
    assert "cannot be kept, %s from" % name in output
    assert not new.exists()


def test_keep_route_needs_an_earlier_route(tmp_path):
    earlier = tmp_path / "earlier.json"
    code, output = run("extract", write(tmp_path, "ref.json", with_pixel_buffer(design())), earlier, "--placement")
    assert code == 0, output
    code, output = run("extract", write(tmp_path, "placed.json", with_pixel_buffer(design())), tmp_path / "new.json",
                       "--placement", "--keep-route", earlier)
    assert code == 1 and "holds no pixel clock route to keep" in output
