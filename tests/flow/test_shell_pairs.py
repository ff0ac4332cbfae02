# Shell LUT and flip-flop pairs taken from the lock before packing

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "shell_pairs.py"


def lut(z, **inputs):
    return {"type": "LUT4", "port_directions": dict({"Z": "output"}, **{p: "input" for p in inputs}),
            "connections": dict({"Z": [z]}, **{p: [b] for p, b in inputs.items()})}


def flop(d, q):
    return {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output", "CLK": "input"},
            "connections": {"DI": [d], "Q": [q], "CLK": [2]}}


def netlist():
    # one shell LUT into two flip-flops (the packer may pair either), one into a single flip-flop,
    # and a core LUT into two, which stays as it is
    cells = {
        "shell.pixel_LUT4_Z": lut(10, A=3),
        "shell.last_pair_FF": flop(10, 11),
        "shell.left_FF": flop(10, 12),
        "shell.one_LUT4_Z": lut(20, A=3),
        "shell.one_FF": flop(20, 21),
        "core.x_LUT4_Z": lut(30, A=3),
        "core.a_FF": flop(30, 31),
        "core.b_FF": flop(30, 32),
    }
    return {"modules": {"TRELLIS_FF": {"cells": {}}, "me_top": {"attributes": {"top": "1"}, "cells": cells}}}


def lock(pixel_partner="shell.left_FF"):
    sites = {
        "shell.pixel_LUT4_Z": "X9/Y90/SLICEC.K1",
        "shell.last_pair_FF": "X7/Y89/SLICEB.FF0",
        "shell.left_FF": "X7/Y89/SLICEB.FF0",
        "shell.one_LUT4_Z": "X9/Y91/SLICEA.K0",
        "shell.one_FF": "X9/Y91/SLICEA.FF0",
    }
    sites[pixel_partner] = "X9/Y90/SLICEC.FF1"
    return {"sites": sites, "members": {}, "pixel_clock_routes": {}}


def run(tmp_path, netlist_content, lock_content):
    (tmp_path / "in.json").write_text(json.dumps(netlist_content))
    (tmp_path / "lock.json").write_text(json.dumps(lock_content))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "lock.json"), str(tmp_path / "in.json"),
                             str(tmp_path / "out.json")], capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    out = json.loads((tmp_path / "out.json").read_text())["modules"]["me_top"]["cells"] if result.returncode == 0 else None
    return result.returncode, result.stdout + result.stderr, out


def test_the_lock_partner_keeps_di(tmp_path):
    code, output, cells = run(tmp_path, netlist(), lock("shell.left_FF"))
    assert code == 0, output
    assert cells["shell.left_FF"]["connections"]["DI"] == [10]
    assert cells["shell.last_pair_FF"]["connections"] == {"M": [10], "Q": [11], "CLK": [2]}
    assert cells["shell.last_pair_FF"]["port_directions"]["M"] == "input"
    assert "DI" in cells["shell.one_FF"]["connections"]
    assert "DI" in cells["core.a_FF"]["connections"] and "DI" in cells["core.b_FF"]["connections"]
    assert "1 shell LUT outputs pair as in the lock with no change, 1 flip-flops keep DI" in output
    assert "1 flip-flops moved to M" in output


def test_the_other_partner(tmp_path):
    code, output, cells = run(tmp_path, netlist(), lock("shell.last_pair_FF"))
    assert code == 0, output
    assert cells["shell.last_pair_FF"]["connections"]["DI"] == [10]
    assert cells["shell.left_FF"]["connections"]["M"] == [10]


def test_unpaired_in_the_reference(tmp_path):
    # the slot holds a flip-flop that this LUT does not feed, so both take M
    content = lock("shell.left_FF")
    content["sites"]["shell.left_FF"] = "X7/Y89/SLICEB.FF1"
    content["sites"]["shell.other_FF"] = "X9/Y90/SLICEC.FF1"
    code, output, cells = run(tmp_path, netlist(), content)
    assert code == 0, output
    assert cells["shell.left_FF"]["connections"]["M"] == [10]
    assert cells["shell.last_pair_FF"]["connections"]["M"] == [10]


def test_shell_lut_outside_the_lock_fails(tmp_path):
    content = lock()
    del content["sites"]["shell.pixel_LUT4_Z"]
    code, output, _ = run(tmp_path, netlist(), content)
    assert code == 1 and "shell.pixel_LUT4_Z is not in the lock" in output


def test_netlist_without_top_fails(tmp_path):
    content = netlist()
    del content["modules"]["me_top"]["attributes"]
    code, output, _ = run(tmp_path, content, lock())
    assert code == 1 and "0 top modules" in output


def test_constant_on_di_moves_to_m(tmp_path):
    # the packer pairs its constant driver with the first flip-flop fed on DI
    content = netlist()
    content["modules"]["me_top"]["cells"]["shell.fresh_FF"] = flop("1", 40)
    content["modules"]["me_top"]["cells"]["core.fresh_FF"] = flop("1", 41)
    locked = lock("shell.left_FF")
    locked["sites"]["shell.fresh_FF"] = "X9/Y92/SLICEA.FF0"
    code, output, cells = run(tmp_path, content, locked)
    assert code == 0, output
    assert cells["shell.fresh_FF"]["connections"]["M"] == ["1"]
    assert "DI" not in cells["shell.fresh_FF"]["port_directions"]
    assert cells["core.fresh_FF"]["connections"]["DI"] == ["1"]
    assert "1 with a constant moved to M" in output
