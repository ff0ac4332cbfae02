#!/usr/bin/env python3
"""Out-of-context timing of single units"""
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# unit, top module, parameters, target MHz (a third above the unit's own clock)
UNITS = [
    ("lane_A", "me_lane", {"VARIANT": "8'h0A"}, 120),
    ("lane_B", "me_lane", {"VARIANT": "8'h0B"}, 120),
    ("coarse", "me_coarse", {}, 120),
    ("scheduler", "me_sched", {}, 120),
    ("scaler", "me_scaler", {}, 120),
    ("store", "me_store", {}, 120),
    ("dispatch", "me_dispatch", {}, 120),
    ("sram_ctrl", "me_sram_ctrl", {}, 200),
    ("video_in", "me_video_in", {}, 198),
    ("mac", "me_mac", {"IO_CELLS": "1'b0"}, 167),
    ("host", "me_host", {}, 120),
]


def sources():
    files = [ROOT / "flow/ecp5_blackboxes.sv", ROOT / "rtl/pkg/me_pkg.sv"]
    files += sorted((ROOT / "rtl/shell").glob("*.sv")) + sorted((ROOT / "rtl/core").glob("*.sv"))
    return " ".join(str(f) for f in files)


def run(build, unit):
    name, top, params, mhz = unit
    out = build / name
    out.mkdir(parents=True, exist_ok=True)
    overrides = " ".join("-G %s=%s" % item for item in params.items())
    start = time.time()
    synth = subprocess.run(
        ["yosys", "-q", "-l", str(out / "synth.log"), "-p",
         "read_slang -D SYNTHESIS --empty-blackboxes --top %s %s %s; synth_ecp5 -nowidelut -top %s; "
         "tee -q -o %s stat; write_json %s" % (top, overrides, sources(), top, out / "stat.txt", out / "unit.json")],
        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if synth.returncode != 0:
        return {"unit": name, "error": "synthesis failed"}
    pnr = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--out-of-context",
         "--json", str(out / "unit.json"), "--freq", str(mhz), "--placer", "static", "--seed", "1",
         "--report", str(out / "report.json"), "--log", str(out / "nextpnr.log")],
        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    row = {"unit": name, "target": mhz, "exit": pnr.returncode, "minutes": round((time.time() - start) / 60, 1)}
    stat = (out / "stat.txt").read_text()
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "CCU2C", "TRELLIS_DPR16X4"):
        m = re.findall(r"^\s+(\d+)\s+%s\s*$" % cell, stat, re.M)
        row[cell] = int(m[-1]) if m else 0
    if (out / "report.json").is_file():
        report = json.loads((out / "report.json").read_text())
        row["fmax"] = {k: round(v["achieved"], 1) for k, v in report.get("fmax", {}).items()}
    else:
        row["error"] = "no timing report"
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/ooc")
    parser.add_argument("--units", nargs="*")
    parser.add_argument("--jobs", type=int, default=12)
    args = parser.parse_args()
    build = Path(args.build)
    units = [u for u in UNITS if not args.units or u[0] in args.units]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda u: run(build, u), units))
    (build / "summary.json").write_text(json.dumps(rows, indent=1))
    failed = 0
    for row in rows:
        fmax = row.get("fmax", {})
        worst = min(fmax.values()) if fmax else 0.0
        ok = "error" not in row and worst >= row["target"]
        failed += not ok
        print("ooc: %-10s LUT4 %6d FF %6d EBR %3d MULT %3d fmax %6.1f target %d %s" % (
            row["unit"], row.get("LUT4", 0), row.get("TRELLIS_FF", 0), row.get("DP16KD", 0),
            row.get("MULT18X18D", 0), worst, row.get("target", 0), "met" if ok else "NOT met " + row.get("error", "")))
    print("ooc: %d passed, %d failed" % (len(rows) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
