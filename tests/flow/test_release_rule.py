# Release rule of the locked place and route runs

import json
import subprocess
import sys
from pathlib import Path

import pytest

FLOW = Path(__file__).resolve().parents[2] / "flow"
SCRIPT = FLOW / "pnr.py"

# clock figures of release 1.0, variant A seed 1
MET = {"core": 96.92, "SRAM": 161.21, "pixel": 217.72, "receive": 186.64,
       "Ethernet transmit": 166.61, "reference": 216.87}
# constraints as nextpnr reports them, the PLL outputs as their dividers give them
TARGETS = {"core": 90.0009, "SRAM": 150.015, "pixel": 148.5001, "receive": 125.0,
           "Ethernet transmit": 125.0, "reference": 25.0}


def run_row(variant, seed, **changes):
    clocks = dict(MET)
    clocks.update({name: value for name, value in changes.items() if name in TARGETS})
    row = {"variant": variant, "seed": seed, "exit": 0, "minutes": 32.5, "routed": True, "met": True,
           "clocks": {name: {"achieved": value, "constraint": TARGETS[name]} for name, value in clocks.items()},
           "shell_same": True, "crossings_ok": True, "hold_ok": True, "unit_paths_ok": True,
           "video_taps_ok": True, "bitstream_ok": True,
           "folder": "build/pnr/%s_seed%d_static_router1_locked" % (variant, seed)}
    if any(value < TARGETS[name] for name, value in clocks.items()):
        row["exit"] = 1
        row["met"] = False
    row.update({key: value for key, value in changes.items() if key not in TARGETS})
    return row


def stopped_row(variant, seed):
    # killed during routing: no report, no routed design, no checks
    return {"variant": variant, "seed": seed, "exit": -15, "minutes": 95.0, "clocks": {}, "error": "no report",
            "folder": "build/pnr/%s_seed%d_static_router1_locked" % (variant, seed)}


def check(tmp_path, rows):
    path = tmp_path / "summary_locked.json"
    path.write_text(json.dumps(rows, indent=1))
    result = subprocess.run([sys.executable, str(SCRIPT), "--check-summary", str(path)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def release_one(**misses):
    # the eight runs of release 1.0, with the changes given per run ("B2": {...})
    rows = []
    base = {"A3": {"core": 88.11}, "B2": {"core": 87.57}, "B3": {"core": 87.05}}
    base.update(misses)
    for variant in "AB":
        for seed in (1, 2, 3, 4):
            change = base.get("%s%d" % (variant, seed), {})
            rows.append(run_row(variant, seed, **change))
    return rows


def test_release_one_passes(tmp_path):
    code, output = check(tmp_path, release_one())
    assert code == 0
    assert "release: A seed 3 missed nextpnr exit 1, core 88.11/90.00 MHz" in output
    assert "release: B seed 2 missed nextpnr exit 1, core 87.57/90.00 MHz" in output
    assert "release: A seed 1 meets every clock, hold and check" in output
    assert "release: variant A PASS on seed 1 and seed 2, 4" in output
    assert "release: variant B PASS on seed 1 and seed 4" in output
    assert output.strip().endswith("release: PASS")


def test_every_clock_missed_fails(tmp_path):
    slow = {name: value * 0.5 for name, value in TARGETS.items()}
    rows = [run_row(variant, seed, **slow) for variant in "AB" for seed in (1, 2, 3, 4)]
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: A seed 1 missed nextpnr exit 1, pixel 74.25/148.50 MHz, SRAM 75.01/150.01 MHz, " \
           "core 45.00/90.00 MHz, Ethernet transmit 62.50/125.00 MHz, receive 62.50/125.00 MHz, " \
           "reference 12.50/25.00 MHz" in output
    assert "release: variant A FAIL, seed 1 missed; none of seeds 2 to 4 met (2, 3, 4 run)" in output
    assert output.strip().endswith("release: FAIL")


def test_seed_one_miss_fails_the_variant(tmp_path):
    rows = release_one(B1={"core": 89.99})
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: B seed 1 missed nextpnr exit 1, core 89.99/90.00 MHz" in output
    assert "release: variant A PASS" in output
    assert "release: variant B FAIL, seed 1 missed" in output


def test_no_other_seed_meets(tmp_path):
    rows = release_one(B4={"core": 89.5})
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: variant B FAIL, none of seeds 2 to 4 met (2, 3, 4 run)" in output


@pytest.mark.parametrize("change, message", [
    ({"hold_ok": False}, "hold failed"),
    ({"video_taps_ok": False}, "video window failed"),
    ({"shell_same": False}, "shell check failed"),
    ({"crossings_ok": False}, "crossing check failed"),
    ({"unit_paths_ok": False}, "unit paths failed"),
    ({"bitstream_ok": False}, "bitstream failed"),
])
def test_failed_check_is_a_miss(tmp_path, change, message):
    code, output = check(tmp_path, release_one(A1=change))
    assert code == 1
    assert "release: A seed 1 missed %s" % message in output
    assert "release: variant A FAIL, seed 1 missed" in output


def test_check_not_run_is_a_miss(tmp_path):
    rows = release_one()
    del rows[0]["video_taps_ok"]
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: A seed 1 missed video window not run" in output


def test_stopped_run_fails(tmp_path):
    rows = release_one()
    rows[4] = stopped_row("B", 1)
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: B seed 1 missed nextpnr exit -15, not routed, pixel clock not reported" in output
    assert "bitstream not run" in output
    assert "release: variant B FAIL, seed 1 missed" in output


def test_unreported_clock_is_a_miss(tmp_path):
    rows = release_one()
    del rows[1]["clocks"]["receive"]
    rows[3]["clocks"]["core"]["constraint"] = 80.0
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: A seed 2 missed receive clock not reported" in output
    assert "release: A seed 4 missed core constrained to 80.00 MHz instead of 90.00" in output
    assert "release: variant A FAIL, none of seeds 2 to 4 met (2, 3, 4 run)" in output


def test_other_clock_must_meet_too(tmp_path):
    rows = release_one()
    rows[0]["clocks"]["sram_out"] = {"achieved": 140.0, "constraint": 150.0}
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: A seed 1 missed sram_out 140.00/150.00 MHz" in output


def test_seed_one_missing_fails(tmp_path):
    rows = [row for row in release_one() if row["seed"] != 1]
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: variant A FAIL, seed 1 was not run" in output


def test_seed_one_alone_fails(tmp_path):
    rows = [row for row in release_one() if row["seed"] == 1]
    code, output = check(tmp_path, rows)
    assert code == 1
    assert "release: variant B FAIL, none of seeds 2 to 4 met (none run)" in output


def test_worst_net_of_a_domain_is_kept(tmp_path):
    sys.path.insert(0, str(FLOW))
    import pnr
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {
        "$glbnet$sram_clk": {"achieved": 161.2, "constraint": 150.0},
        "$glbnet$sram_clk_fwd": {"achieved": 149.0, "constraint": 150.0},
        "$glbnet$core_clk": {"achieved": 96.9, "constraint": 90.0},
    }}))
    row = pnr.summarize(tmp_path, "A", 1, 0, 1.0)
    assert row["clocks"]["SRAM"]["achieved"] == 149.0
    assert row["clocks"]["SRAM"]["net"] == "$glbnet$sram_clk_fwd"
    assert row["met"] is False
