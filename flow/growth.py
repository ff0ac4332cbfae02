#!/usr/bin/env python3
"""Growth of the lanes and packetizer"""
import argparse
import json
import re
import subprocess
import sys
import tarfile
import tempfile
from concurrent.futures import ThreadPoolExecutor
from io import BytesIO
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# unit, top module, variant code, count in the design, part of the bar
UNITS = [
    ("lane", "me_lane", 10, True),
    ("packetizer", "me_packetizer", 1, True),
    ("collector", "me_collect", 1, False),
]
VARIANTS = {"A": "8'h0A", "B": "8'h0B"}
CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


def lut_sites(row):
    return row["LUT4"] + 2 * row["CCU2C"] + 6 * row["TRELLIS_DPR16X4"]


def export(commit, folder):
    """Write the rtl and flow folders of a commit into folder."""
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "flow/ecp5_blackboxes.sv"],
                             capture_output=True, check=True).stdout
    with tarfile.open(fileobj=BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")


def synthesize(tree, out, top, variant):
    out.mkdir(parents=True, exist_ok=True)
    files = [tree / "flow/ecp5_blackboxes.sv", tree / "rtl/pkg/me_pkg.sv"] + sorted((tree / "rtl/core").glob("*.sv"))
    script = ("read_slang -D SYNTHESIS --empty-blackboxes --top %s -G VARIANT=%s %s; "
              "synth_ecp5 -nowidelut -top %s; tee -q -o %s stat"
              % (top, VARIANTS[variant], " ".join(str(f) for f in files), top, out / "stat.txt"))
    result = subprocess.run(["yosys", "-q", "-l", str(out / "synth.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if result.returncode != 0 or not (out / "stat.txt").is_file():
        raise RuntimeError("synthesis of %s (%s) failed, see %s" % (top, variant, out / "synth.log"))
    stat = (out / "stat.txt").read_text()
    row = {}
    for cell in CELLS:
        found = re.findall(r"^\s+(\d+)\s+%s\s*$" % cell, stat, re.M)
        row[cell] = int(found[-1]) if found else 0
    if row["LUT4"] == 0:
        raise RuntimeError("no LUT4 count in %s" % (out / "stat.txt"))
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/growth")
    parser.add_argument("--base", default="6c58aad", help="commit of the figures before the change")
    parser.add_argument("--bar", type=float, default=0.10, help="growth must stay below this fraction")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Export the base tree
    base = Path(tempfile.mkdtemp(dir="/tmp", prefix="growth-base-"))
    export(args.base, base)
    trees = {"before": base, "after": ROOT}

    # Synthesize every unit alone
    jobs = [(when, unit, variant) for when in trees for unit in UNITS for variant in VARIANTS]
    print("growth: synthesizing %d units, base %s" % (len(jobs), args.base), flush=True)

    def work(job):
        when, (name, top, _, _), variant = job
        row = synthesize(trees[when], build / when / ("%s_%s" % (name, variant)), top, variant)
        print("growth: %s %s %s done, %d LUT sites" % (when, name, variant, lut_sites(row)), flush=True)
        return job, row

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {(when, unit[0], variant): row for (when, unit, variant), row in pool.map(work, jobs)}

    # Compare the totals against the bar
    failed = False
    summary = {"base": args.base, "bar": args.bar, "units": [], "totals": {}}
    for variant in VARIANTS:
        for name, _, count, in_bar in UNITS:
            before, after = results[("before", name, variant)], results[("after", name, variant)]
            summary["units"].append({"variant": variant, "unit": name, "count": count, "in_bar": in_bar,
                                     "before": before, "after": after})
            print("growth: %s %-10s x%-2d LUT sites %6d -> %6d, FF %5d -> %5d, EBR %d -> %d%s"
                  % (variant, name, count, lut_sites(before), lut_sites(after), before["TRELLIS_FF"],
                     after["TRELLIS_FF"], before["DP16KD"], after["DP16KD"], "" if in_bar else " (not in the bar)"))
        total = {when: sum(count * lut_sites(results[(when, name, variant)])
                           for name, _, count, in_bar in UNITS if in_bar) for when in trees}
        growth = total["after"] / total["before"] - 1
        summary["totals"][variant] = {"before": total["before"], "after": total["after"], "growth": growth}
        verdict = "met" if growth < args.bar else "MISSED"
        failed |= growth >= args.bar
        print("growth: %s ten lanes and packetizer %d -> %d LUT sites, %+.2f%% against below %.0f%%, %s"
              % (variant, total["before"], total["after"], 100 * growth, 100 * args.bar, verdict))
    (build / "summary.json").write_text(json.dumps(summary, indent=1))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
