# Asynchronous reset fan-out on netlist fragments

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "async_resets.py"
CASES = ROOT / "tests" / "cases" / "async_resets"
PORT_RESET = "shell.resets.g_port[1].into_core.rst_TRELLIS_FF_Q"
CORE_RESET = "shell.resets.g_reset[4].reset_sync.rst_TRELLIS_FF_Q"


def run(*paths):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(path) for path in paths],
                            capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    print(output)
    assert "Traceback" not in output
    assert all(line.startswith("async_resets: ") for line in output.splitlines())
    return result.returncode, output


def load(name):
    return json.loads((CASES / name).read_text())


def cells(design):
    return design["modules"]["me_top"]["cells"]


def write(tmp_path, design, name="netlist.json"):
    path = tmp_path / name
    path.write_text(json.dumps(design))
    return path


def flop(clock, data, reset="0", mode=None):
    parameters = {"GSR": "DISABLED", "REGSET": "RESET"}
    if mode:
        parameters["SRMODE"] = mode
    return {"type": "TRELLIS_FF", "parameters": parameters,
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": [reset], "Q": [99]}}


def lut(init, a, z):
    return {"type": "LUT4", "parameters": {"INIT": init},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [a], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [z]}}


def test_mended_fragment_passes():
    code, output = run(CASES / "mended.json")
    assert code == 0
    assert "6 flip-flops with an asynchronous set or reset, 6 of them in 2 domain reset synchronizers, " \
           "2 more in asynchronous mode with a constant on the pin" in output
    assert "%s on core_clk reaches 5 inputs, all in its own domain" % CORE_RESET in output
    assert "6 asynchronous flip-flops, 6 allowed, 0 failed" in output
    assert output.splitlines()[-1] == "async_resets: PASS on 1 netlist"


def test_unmended_port_reset_fails():
    # sram_closed, sram_epoch through the carry, the controller copy and a pad register through S1
    code, output = run(CASES / "unmended.json")
    assert code == 1
    assert ("FAIL %s on core_clk reaches 4 flip-flop inputs outside its own synchronizer, for example "
            "shell.bank_a_pins.g_a[0].address.g_reset.register.DI (core_clk), "
            "shell.g_bank[0].ctrl.core_fifo_copy.copy.DI (core_clk), "
            "shell.sram_closed_TRELLIS_FF_Q.DI (core_clk), shell.sram_epoch_TRELLIS_FF_Q.DI (core_clk)"
            % PORT_RESET) in output
    assert "9 asynchronous flip-flops, 8 allowed, 1 failed" in output
    assert output.splitlines()[-1] == "async_resets: FAIL on 1 of 1 netlist"


def test_every_netlist_is_checked():
    code, output = run(CASES / "mended.json", CASES / "unmended.json")
    assert code == 1
    assert "mended.json: 6 asynchronous flip-flops, 6 allowed, 0 failed" in output
    assert output.splitlines()[-1] == "async_resets: FAIL on 1 of 2 netlists"


def test_domain_reset_into_another_domain_fails(tmp_path):
    design = load("mended.json")
    cells(design)["shell.video.pix_clear_TRELLIS_FF_Q"] = flop(4, 14)
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "FAIL %s on core_clk reaches 1 flip-flop inputs outside its own synchronizer, for example " \
           "shell.video.pix_clear_TRELLIS_FF_Q.DI (vid_pclk)" % CORE_RESET in output


def test_same_instance_with_another_set_is_no_stage(tmp_path):
    # a flip-flop named inside the synchronizer but set by another net is an ordinary load
    design = load("unmended.json")
    cells(design)["shell.resets.g_port[1].into_core.extra_TRELLIS_FF_Q"] = flop(3, 32, 11, "ASYNC")
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "FAIL %s on core_clk reaches 5 flip-flop inputs" % PORT_RESET in output
    assert "shell.resets.g_port[1].into_core.extra_TRELLIS_FF_Q.DI (core_clk)" in output


def test_asynchronous_pin_counts_as_load(tmp_path):
    design = load("mended.json")
    cells(design)["core.unit.clear_TRELLIS_FF_Q"] = flop(3, 52, 18, "ASYNC")
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "core.unit.clear_TRELLIS_FF_Q.LSR (core_clk)" in output


def test_lut_input_without_effect_ends_the_path(tmp_path):
    # the INIT ignores A, so the pixel reset does not reach the core flip-flop
    design = load("mended.json")
    cells(design)["core.unit.mix_LUT4_Z"] = lut("1111111111111111", 18, 70)
    cells(design)["core.unit.mix_TRELLIS_FF_Q"] = flop(3, 70)
    code, output = run(write(tmp_path, design))
    assert code == 0
    cells(design)["core.unit.mix_LUT4_Z"]["parameters"]["INIT"] = "1010101010101010"
    code, output = run(write(tmp_path, design))
    assert code == 1 and "core.unit.mix_TRELLIS_FF_Q.DI (core_clk)" in output


def test_ram_read_address_reaches_the_read_data(tmp_path):
    design = load("mended.json")
    connections = cells(design)["shell.video.lines.mem.0.0"]["connections"]
    connections["RAD"] = [18, "0", "0", "0"]
    cells(design)["core.unit.line_TRELLIS_FF_Q"] = flop(3, 42)
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "FAIL shell.resets.g_reset[0].reset_sync.rst_TRELLIS_FF_Q on vid_pclk reaches 1 flip-flop inputs" in output
    assert "core.unit.line_TRELLIS_FF_Q.DI (core_clk)" in output


def test_block_ram_side_takes_its_own_clock(tmp_path):
    # port A runs on the pixel clock, port B on the core clock
    design = load("mended.json")
    cells(design)["shell.video.words.mem.0.0"]["connections"]["ADB0"] = [18]
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "shell.video.words.mem.0.0.ADB0 (core_clk)" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path / "absent.json")
    assert code == 1 and "FAIL, cannot read" in output


def test_malformed_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text('{"modules": {"me_top": ')
    code, output = run(path)
    assert code == 1 and "FAIL, cannot read" in output
    design = load("mended.json")
    del design["modules"]["me_top"]["attributes"]
    code, output = run(write(tmp_path, design))
    assert code == 1 and "FAIL, 0 top modules" in output


def test_netlist_without_flip_flops_fails(tmp_path):
    design = load("mended.json")
    for name in [name for name, cell in cells(design).items() if cell["type"] in ("TRELLIS_FF", "DP16KD",
                                                                                   "TRELLIS_DPR16X4")]:
        del cells(design)[name]
    code, output = run(write(tmp_path, design))
    assert code == 1 and "holds no flip-flop" in output


def test_renamed_domain_reset_fails(tmp_path):
    design = load("mended.json")
    module = design["modules"]["me_top"]
    module["cells"] = {name.replace("g_reset", "g_domain"): cell for name, cell in module["cells"].items()}
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "0 of them in 0 domain reset synchronizers" in output
    assert "FAIL, no domain reset synchronizer matches" in output


def test_unknown_cell_type_fails(tmp_path):
    design = load("mended.json")
    cells(design)["shell.clocks.core_gate"] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CE": "input",
                                                                                    "CLKO": "output"},
                                               "connections": {"CLKI": [3], "CE": [14], "CLKO": [71]}}
    code, output = run(write(tmp_path, design))
    assert code == 1
    assert "unknown cell type DCCA (1 cells, for example shell.clocks.core_gate)" in output
    assert "cannot classify: DCCA" in output


def test_registered_multiplier_is_unknown(tmp_path):
    design = load("mended.json")
    cells(design)["core.dispatch.scale_MULT18X18D_P0"]["parameters"]["REG_OUTPUT_CLK"] = "CLK0"
    code, output = run(write(tmp_path, design))
    assert code == 1 and "cannot classify: MULT18X18D" in output


def test_submodule_instance_is_unknown(tmp_path):
    # a netlist that is not flattened hides the loads inside its instances
    design = load("mended.json")
    design["modules"]["me_core"] = {"cells": {}}
    cells(design)["core"] = {"type": "me_core", "port_directions": {"rst": "input"}, "connections": {"rst": [14]}}
    code, output = run(write(tmp_path, design))
    assert code == 1 and "cannot classify: me_core" in output


def test_pin_without_direction_fails(tmp_path):
    # without a direction the pin would drop out of the fan-out unseen
    design = load("mended.json")
    del cells(design)["shell.sram_closed_TRELLIS_FF_Q"]["port_directions"]["DI"]
    code, output = run(write(tmp_path, design))
    assert code == 1 and "shell.sram_closed_TRELLIS_FF_Q in" in output and "has no direction for pin DI" in output
