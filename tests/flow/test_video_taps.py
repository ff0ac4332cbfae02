# Video input delay taps against the capture window

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "video_taps.py"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(arg) for arg in args],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def routed(tmp_path, values, routing="X67/Y95/JPADDI_PIO;;1"):
    cells = {"vid_d[%d]$tr_io$IOL" % (10 + i): {"type": "SIOLOGIC", "parameters": {"DELAY.DEL_VALUE": format(v, "032b")}}
             for i, v in enumerate(values)}
    cells["eth_rxd[0]$tr_io$IOL"] = {"type": "IOLOGIC", "parameters": {"DELAY.DEL_VALUE": format(78, "032b")}}
    nets = {"vid_pclk$TRELLIS_IO_IN": {"bits": [5], "attributes": {"ROUTING": routing}}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"me_top": {"attributes": {"top": "1"}, "cells": cells, "netnames": nets}}}))
    return path


def test_table_of_the_budget():
    # the rows R = 0.0, R = 2.0 and R = 3.5 of the table in doc/io_budget.rst
    code, output = run("--route", 0.0, "--taps", 0)
    assert code == 0
    assert "rising edge: best 119 taps, margin 0.865" in output
    assert "falling edge: best 0 taps, margin 0.497" in output
    code, output = run("--route", 2.0, "--taps", 65)
    assert code == 0 and "falling edge: best 65 taps, margin 0.872" in output
    code, output = run("--route", 3.5, "--taps", 125)
    assert code == 0 and "rising edge: best 0 taps, margin 0.630" in output


def test_shell_setting_meets_the_routed_range():
    # 71 taps against the pixel clock routes measured so far, 2.00 to 2.37 ns
    for route in (2.0, 2.37):
        code, output = run("--route", route, "--taps", 71)
        assert code == 0 and "PASS, VID_DELAY_TAPS 71 on the falling edge" in output


def test_setting_outside_the_window_fails():
    code, output = run("--route", 2.0, "--taps", 0)
    assert code == 1
    assert "rising edge: no setting meets the window" in output
    assert "FAIL, VID_DELAY_TAPS 0 on the falling edge" in output


def test_rising_edge_setting_fails_on_the_falling_edge():
    code, output = run("--route", 0.0, "--taps", 119)
    assert code == 1 and "FAIL, VID_DELAY_TAPS 119 on the falling edge" in output


def test_setting_read_from_the_routed_design(tmp_path):
    code, output = run(routed(tmp_path, [71] * 10), "--route", 2.0)
    assert code == 0, output
    assert "10 luma delay elements set to 71 taps" in output


def test_mixed_settings_fail(tmp_path):
    code, output = run(routed(tmp_path, [71] * 9 + [0]), "--route", 2.0)
    assert code == 1
    assert "expected ten luma DELAYG cells with one setting" in output


def test_unrouted_pixel_clock_fails(tmp_path):
    code, output = run(routed(tmp_path, [0] * 10, routing=" "), "--taps", 0)
    assert code == 1
    assert "no routed net vid_pclk$TRELLIS_IO_IN" in output


def test_nothing_to_check_fails():
    code, output = run("--taps", 0)
    assert code == 1 and "give a routed design" in output
