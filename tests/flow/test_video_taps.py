# Video input delay taps from a routed report

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "video_taps.py"


def report(tmp_path, route):
    nets = [{"net": "vid_pclk$TRELLIS_IO_IN", "driver": "vid_pclk$tr_io", "port": "O",
             "endpoints": [{"cell": "$gbuf$vid_pclk", "port": "CLKI", "event": "rising", "delay": route}]},
            {"net": "core.x", "driver": "core.x_LUT4_Z", "port": "F",
             "endpoints": [{"cell": "core.y", "port": "CLKI", "delay": 0.3}]}]
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"detailed_net_timings": nets}))
    return path


def run(path, taps):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--taps", str(taps)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_table_of_the_budget(tmp_path):
    # the rows R = 0.0 and R = 3.5 of the table in doc/io_budget.rst
    code, output = run(report(tmp_path, 0.0), 119)
    assert code == 0
    assert "rising edge: best 119 taps, margin 0.865" in output
    assert "falling edge: best 0 taps, margin 0.497" in output
    code, output = run(report(tmp_path, 3.5), 0)
    assert code == 0 and "rising edge: best 0 taps, margin 0.630" in output


def test_setting_outside_the_window_fails(tmp_path):
    code, output = run(report(tmp_path, 2.0), 0)
    assert code == 1
    assert "rising edge: no setting meets the window" in output
    assert "FAIL, VID_DELAY_TAPS 0" in output


def test_report_without_the_route_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"detailed_net_timings": []}))
    code, output = run(path, 0)
    assert code == 1 and "0 arcs from the vid_pclk input buffer" in output


def netlist(tmp_path, values):
    cells = {"vid_d[%d]$tr_io$IOL" % (10 + i): {"type": "SIOLOGIC", "parameters": {"DELAY.DEL_VALUE": format(v, "032b")}}
             for i, v in enumerate(values)}
    cells["eth_rxd[0]$tr_io$IOL"] = {"type": "IOLOGIC", "parameters": {"DELAY.DEL_VALUE": format(78, "032b")}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"me_top": {"cells": cells}}}))
    return path


def test_setting_read_from_the_routed_design(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(report(tmp_path, 0.0)), "--netlist",
                             str(netlist(tmp_path, [119] * 10))], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "10 luma delay elements set to 119 taps" in result.stdout


def test_mixed_settings_fail(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(report(tmp_path, 0.0)), "--netlist",
                             str(netlist(tmp_path, [119] * 9 + [0]))], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "expected ten luma DELAYG cells with one setting" in result.stdout + result.stderr
