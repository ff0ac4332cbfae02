# Video input delay taps against the capture window

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "video_taps.py"
SHELL = ROOT / "rtl" / "shell" / "me_shell.sv"
LOCKED_ROUTE = 1.998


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
    assert code == 1
    assert "rising edge: best 119 taps, margin 0.865" in output
    assert "falling edge: no setting meets the window (best 0 taps, -0.176" in output
    code, output = run("--route", 2.0, "--taps", 65)
    assert code == 0 and "falling edge: best 65 taps, margin 0.199" in output
    code, output = run("--route", 3.5, "--taps", 125)
    assert code == 0 and "rising edge: best 0 taps, margin 0.630" in output
    assert "falling edge: best 125 taps, margin 0.199" in output


def test_locked_route_at_the_release_setting():
    # 71 taps, the release-1.0 shell, keeps 0.047 of the 0.720 it had with a 50 % high time
    code, output = run("--route", LOCKED_ROUTE, "--taps", 71)
    assert code == 0 and "PASS, VID_DELAY_TAPS 71 on the falling edge leaves 0.047" in output


def test_setting_that_needs_an_even_duty_cycle_fails():
    # 80 taps leaves 0.495 with a 50 % high time and misses by 0.178 with 40 % to 60 %
    code, output = run("--route", LOCKED_ROUTE, "--taps", 80)
    assert code == 1 and "FAIL, VID_DELAY_TAPS 80 on the falling edge leaves -0.178" in output


def test_centred_setting_on_the_locked_route():
    code, output = run("--route", LOCKED_ROUTE, "--taps", 65)
    assert code == 0
    assert "falling edge: best 65 taps, margin 0.197" in output
    assert "PASS, VID_DELAY_TAPS 65 on the falling edge leaves 0.197" in output


def test_settings_at_the_window_limits():
    # 57 to 72 taps meet on the locked route
    for taps, expected in ((56, 1), (57, 0), (72, 0), (73, 1)):
        code, output = run("--route", LOCKED_ROUTE, "--taps", taps)
        assert code == expected, output


def test_shell_setting_over_its_range_of_routes():
    # 65 taps cover R from 1.801 to 2.209
    for route, expected in ((1.79, 1), (1.81, 0), (2.20, 0), (2.22, 1)):
        code, output = run("--route", route, "--taps", 65)
        assert code == expected, output


def test_shell_default_is_the_best_setting():
    taps = int(re.search(r"parameter int VID_DELAY_TAPS = (\d+)", SHELL.read_text()).group(1))
    code, output = run("--route", LOCKED_ROUTE, "--taps", taps)
    assert code == 0 and "falling edge: best %d taps" % taps in output


def test_setting_outside_the_window_fails():
    code, output = run("--route", 2.0, "--taps", 0)
    assert code == 1
    assert "rising edge: no setting meets the window" in output
    assert "FAIL, VID_DELAY_TAPS 0 on the falling edge" in output


def test_rising_edge_setting_fails_on_the_falling_edge():
    code, output = run("--route", 0.0, "--taps", 119)
    assert code == 1 and "FAIL, VID_DELAY_TAPS 119 on the falling edge" in output


def test_setting_read_from_the_routed_design(tmp_path):
    code, output = run(routed(tmp_path, [65] * 10), "--route", LOCKED_ROUTE)
    assert code == 0, output
    assert "10 luma delay elements set to 65 taps" in output


def test_mixed_settings_fail(tmp_path):
    code, output = run(routed(tmp_path, [65] * 9 + [0]), "--route", LOCKED_ROUTE)
    assert code == 1
    assert "expected ten luma DELAYG cells with one setting" in output


def test_unrouted_pixel_clock_fails(tmp_path):
    code, output = run(routed(tmp_path, [0] * 10, routing=" "), "--taps", 0)
    assert code == 1
    assert "no routed net vid_pclk$TRELLIS_IO_IN" in output


def test_nothing_to_check_fails():
    code, output = run("--taps", 0)
    assert code == 1 and "give a routed design" in output
