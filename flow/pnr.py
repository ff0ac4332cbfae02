#!/usr/bin/env python3
"""Place and route of both variants"""
import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLOW = Path(__file__).resolve().parent
NO_REGIONS = False
EXTRA = []
TAG = ""
PLACE_ONLY = False
POST_ONLY = False

CLOCK_NAMES = {
    "osc": "reference", "vid_pclk": "pixel", "eth_rxc": "receive",
    "core": "core", "sram": "SRAM", "etx": "Ethernet transmit",
}


# Every clock of the constraints, in MHz. A PLL output is constrained to the frequency its dividers
# give (SRAM 150.015), so a constraint within 0.1% counts as the same.
RELEASE_CLOCKS = {
    "pixel": 148.5, "SRAM": 150.0, "core": 90.0,
    "Ethernet transmit": 125.0, "receive": 125.0, "reference": 25.0,
}
RELEASE_CHECKS = [
    ("shell_same", "shell check"), ("crossings_ok", "crossing check"), ("hold_ok", "hold"),
    ("unit_paths_ok", "unit paths"), ("video_taps_ok", "video window"), ("bitstream_ok", "bitstream"),
]


def clock_domain(net):
    for key, name in CLOCK_NAMES.items():
        if key in net:
            return name
    return None


def run_one(build, variant, seed, lock, placer, router):
    out = build / "pnr" / ("%s_seed%d_%s_%s%s%s" % (variant, seed, placer, router, "_free" if NO_REGIONS else "", TAG))
    out.mkdir(parents=True, exist_ok=True)
    if not POST_ONLY:
        # Empty the folder first, so that no result of an earlier run is checked as this one's.
        for old in out.iterdir():
            if old.is_file():
                old.unlink()
    netlist = build / "synth" / ("me_top_%s.json" % variant)
    if lock and not POST_ONLY:
        # the shell's LUT and flip-flop pairs of the reference, before packing
        paired = out / "netlist.json"
        subprocess.run([sys.executable, str(FLOW / "shell_pairs.py"), str(lock), str(netlist), str(paired)], check=True)
        netlist = paired
    command = [
        "nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
        "--json", str(netlist),
        "--lpf", str(FLOW / "pins.lpf"), "--lpf", str(FLOW / "clocks.lpf"),
        "--placer", placer, "--router", router, "--seed", str(seed), "--ignore-rel-clk",
        "--pre-place", str(FLOW / "floorplan.py"), "--pre-route", str(FLOW / "preroute.py"),
        "--report", str(out / "report.json"), "--detailed-timing-report",
        "--log", str(out / "nextpnr.log"),
    ] + EXTRA
    if PLACE_ONLY:
        command += ["--no-route", "--write", str(out / "placed.json")]
    else:
        command += ["--write", str(out / "routed.json"), "--textcfg", str(out / "me_top.config")]
    env = dict(**__import__("os").environ)
    env["ME_SHELL_LOCK"] = str(Path(lock).resolve()) if lock else ""
    env["ME_SHELL_REGIONS"] = "0" if NO_REGIONS else "1"
    env["ME_PLACEMENT_OUT"] = str((out / "placed.json").resolve())
    if POST_ONLY:
        # the checks again on a finished run; its exit code and time come from its folder
        if (out / "exit.json").is_file():
            done = json.loads((out / "exit.json").read_text())
            code, minutes = done["exit"], done["minutes"]
        else:
            log = (out / "nextpnr.log").read_text() if (out / "nextpnr.log").is_file() else "ERROR: no log"
            code, minutes = (1 if "ERROR:" in log else 0), 0.0
        print("pnr: %s seed %d checked again, exit %d" % (variant, seed, code), flush=True)
    else:
        start = time.time()
        print("pnr: %s seed %d started" % (variant, seed), flush=True)
        with open(out / "nextpnr.out", "w") as console:
            result = subprocess.run(command, env=env, stdout=console, stderr=subprocess.STDOUT)
        code, minutes = result.returncode, (time.time() - start) / 60
        (out / "exit.json").write_text(json.dumps({"exit": code, "minutes": round(minutes, 1)}))
        print("pnr: %s seed %d finished with %d after %.1f min" % (variant, seed, code, minutes), flush=True)
    row = summarize(out, variant, seed, code, minutes)
    row["folder"] = out
    placed = out / "routed.json" if (out / "routed.json").is_file() else out / "placed.json"
    if placed.is_file():
        subprocess.run([sys.executable, str(FLOW / "placement_png.py"), str(placed), str(out / "placement.png")])
    if (out / "routed.json").is_file():
        crossings = subprocess.run([sys.executable, str(FLOW / "check_crossings.py"), str(out / "report.json"),
                                    "--netlist", str(out / "routed.json"), "--out", str(out / "crossings.md")], capture_output=True, text=True)
        (out / "crossings.log").write_text(crossings.stdout + crossings.stderr)
        row["crossings_ok"] = crossings.returncode == 0

        # hold inside the device, and the worst path of each named unit
        sys.path.insert(0, str(FLOW))
        import hold_check
        hold = hold_check.check(out)
        row["hold_ok"] = hold["ok"]
        row["hold"] = hold["message"]
        row["met"] = row["met"] and hold["ok"]
        units = subprocess.run([sys.executable, str(FLOW / "unit_paths.py"), str(out), "--label", out.name,
                                "--out", str(out / "unit_paths.md")], capture_output=True, text=True)
        (out / "unit_paths.log").write_text(units.stdout + units.stderr)
        row["unit_paths_ok"] = units.returncode == 0

        # the video input's capture window with this build's pixel clock route and delay setting
        taps = subprocess.run([sys.executable, str(FLOW / "video_taps.py"), str(out / "routed.json")],
                              capture_output=True, text=True)
        (out / "video_taps.log").write_text(taps.stdout + taps.stderr)
        row["video_taps_ok"] = taps.returncode == 0
        row["video_taps"] = (taps.stdout + taps.stderr).strip().splitlines()[-1:]

        # pack the bitstream, which stays in the build folder
        (out / "me_top.bit").unlink(missing_ok=True)
        bitstream = subprocess.run(["ecppack", "--compress", str(out / "me_top.config"), str(out / "me_top.bit")],
                                   capture_output=True, text=True)
        (out / "ecppack.log").write_text(bitstream.stdout + bitstream.stderr)
        row["bitstream_ok"] = bitstream.returncode == 0 and (out / "me_top.bit").is_file() \
            and (out / "me_top.bit").stat().st_size > 0
    return row


def result_file():
    return "placed.json" if PLACE_ONLY else "routed.json"


def summarize(out, variant, seed, code, minutes):
    row = {"variant": variant, "seed": seed, "exit": code, "minutes": round(minutes, 1), "clocks": {}}
    report = out / "report.json"
    if not report.is_file():
        row["error"] = "no report"
        return row
    data = json.loads(report.read_text())
    for net, fmax in data.get("fmax", {}).items():
        name = clock_domain(net) or net
        # two nets of one domain keep the one with less to spare
        old = row["clocks"].get(name)
        if old is None or fmax["achieved"] - fmax["constraint"] < old["achieved"] - old["constraint"]:
            row["clocks"][name] = {"achieved": fmax["achieved"], "constraint": fmax["constraint"], "net": net}
    row["utilization"] = {k: v for k, v in data.get("utilization", {}).items()
                          if k in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL")}
    row["routed"] = (out / "routed.json").is_file()
    row["met"] = code == 0 and row["routed"] and all(c["achieved"] >= c["constraint"] for c in row["clocks"].values())
    return row


def misses(row):
    """What a run missed against the release rule; an empty list means it meets everything."""
    missed = []
    if row.get("exit") != 0:
        missed.append("nextpnr exit %s" % row.get("exit"))
    if not row.get("routed"):
        missed.append("not routed")
    clocks = row.get("clocks", {})
    for name, target in RELEASE_CLOCKS.items():
        clock = clocks.get(name)
        if clock is None:
            missed.append("%s clock not reported" % name)
        elif abs(clock["constraint"] - target) > 0.001 * target:
            missed.append("%s constrained to %.2f MHz instead of %.2f" % (name, clock["constraint"], target))
        elif clock["achieved"] < clock["constraint"]:
            missed.append("%s %.2f/%.2f MHz" % (name, clock["achieved"], clock["constraint"]))
    for name in sorted(set(clocks) - set(RELEASE_CLOCKS)):
        if clocks[name]["achieved"] < clocks[name]["constraint"]:
            missed.append("%s %.2f/%.2f MHz" % (name, clocks[name]["achieved"], clocks[name]["constraint"]))
    for key, label in RELEASE_CHECKS:
        if key not in row:
            missed.append("%s not run" % label)
        elif row[key] is not True:
            missed.append("%s failed" % label)
    return missed


def release(rows, variants):
    """Seed 1 and one of seeds 2 to 4 of every variant must meet everything."""
    passed = True
    for row in sorted(rows, key=lambda r: (r["variant"], r["seed"])):
        missed = misses(row)
        row["misses"] = missed
        if missed:
            print("release: %s seed %d missed %s" % (row["variant"], row["seed"], ", ".join(missed)))
        else:
            print("release: %s seed %d meets every clock, hold and check" % (row["variant"], row["seed"]))
    for variant in variants:
        runs = {row["seed"]: row for row in rows if row["variant"] == variant}
        first = runs.get(1)
        others = [seed for seed in (2, 3, 4) if seed in runs and not runs[seed]["misses"]]
        problems = []
        if first is None:
            problems.append("seed 1 was not run")
        elif first["misses"]:
            problems.append("seed 1 missed")
        if not others:
            tried = [seed for seed in (2, 3, 4) if seed in runs]
            problems.append("none of seeds 2 to 4 met (%s run)" % (", ".join(map(str, tried)) if tried else "none"))
        if problems:
            passed = False
            print("release: variant %s FAIL, %s" % (variant, "; ".join(problems)))
        else:
            print("release: variant %s PASS on seed 1 and seed %s" % (variant, ", ".join(map(str, others))))
    print("release: %s" % ("PASS" if passed else "FAIL"))
    return passed


def check_summary(path):
    rows = json.loads(Path(path).read_text())
    variants = sorted({row["variant"] for row in rows})
    print("release: %d runs of variants %s read from %s" % (len(rows), ", ".join(variants), path))
    sys.exit(0 if release(rows, variants) else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--variants", nargs="+", default=["A", "B"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--lock", default="", help="shell placement lock file")
    parser.add_argument("--lock-from", help="variant routed first, whose shell placement the others take")
    parser.add_argument("--placer", default="static", choices=["heap", "static"])
    parser.add_argument("--no-regions", action="store_true", help="leave the shell out of its side regions")
    parser.add_argument("--router", default="router1", choices=["router1", "router2"])
    parser.add_argument("--parallel-refine", action="store_true", help="heap placer: parallel refinement instead of annealing")
    parser.add_argument("--threads", type=int, default=1, help="threads of the passes that use them")
    parser.add_argument("--heap-beta", type=float, help="heap placer: highest placement density of a bin")
    parser.add_argument("--tag", default="", help="suffix of the run folder")
    parser.add_argument("--place-only", action="store_true", help="stop after placement and write placed.json")
    parser.add_argument("--post-only", action="store_true", help="run the checks again on finished runs")
    parser.add_argument("--release", action="store_true",
                        help="fail unless seed 1 and one of seeds 2 to 4 of every variant meet every clock and check")
    parser.add_argument("--check-summary", metavar="SUMMARY", help="apply the release rule to a written summary")
    args = parser.parse_args()
    if args.check_summary:
        check_summary(args.check_summary)
    global NO_REGIONS, EXTRA, TAG, PLACE_ONLY, POST_ONLY
    PLACE_ONLY = args.place_only
    POST_ONLY = args.post_only
    NO_REGIONS = args.no_regions
    TAG = ("_" + args.tag) if args.tag else ""
    EXTRA = (["--parallel-refine"] if args.parallel_refine else []) + \
        (["--threads", str(args.threads)] if args.threads > 1 else []) + \
        (["--placer-heap-beta", str(args.heap_beta)] if args.heap_beta else [])
    build = Path(args.build)
    rows = []
    lock = args.lock

    # route the reference variant first and take the shell lock from it
    if args.lock_from:
        reference = args.lock_from
        row = run_one(build, reference, args.seeds[0], lock, args.placer, args.router)
        rows.append(row)
        if not row.get("routed") and not (PLACE_ONLY and row["exit"] == 0):
            print("pnr: reference variant %s did not route, so there is no shell lock" % reference)
            (build / "pnr" / ("summary%s.json" % TAG)).write_text(json.dumps(rows, indent=1, default=str))
            sys.exit(1)
        lock = str(row["folder"] / "shell_lock.json")
        subprocess.run([sys.executable, str(FLOW / "shell_lock.py"), "extract", str(row["folder"] / result_file()),
                        lock, "--label", row["folder"].name] + (["--placement"] if PLACE_ONLY else []), check=True)

    # route the other variants side by side, with the lock when there is one
    jobs = [(v, s) for v in args.variants for s in args.seeds if not (v == args.lock_from and s == args.seeds[0])]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows += list(pool.map(lambda job: run_one(build, job[0], job[1], lock, args.placer, args.router), jobs))

    # the shell of every locked run must match the lock, and a routed run its pixel clock route too
    if lock:
        for row in rows:
            if (row["folder"] / result_file()).is_file():
                compare = subprocess.run([sys.executable, str(FLOW / "shell_lock.py"), "check", lock,
                                          str(row["folder"] / result_file())] + (["--placement"] if PLACE_ONLY else []),
                                         capture_output=True, text=True)
                (row["folder"] / "shell_compare.log").write_text(compare.stdout + compare.stderr)
                print(compare.stdout, end="")
                row["shell_same"] = compare.returncode == 0
    (build / "pnr" / ("summary%s.json" % TAG)).write_text(json.dumps(rows, indent=1, default=str))
    for row in rows:
        clocks = ", ".join("%s %.1f/%.1f" % (k, v["achieved"], v["constraint"]) for k, v in sorted(row["clocks"].items()))
        print("pnr: %s seed %d exit %d routed %s met %s crossings %s shell %s: %s"
              % (row["variant"], row["seed"], row["exit"], row.get("routed"), row.get("met"),
                 row.get("crossings_ok"), row.get("shell_same", "reference or free"), clocks))
        if "hold" in row:
            print("pnr: %s seed %d %s" % (row["variant"], row["seed"], row["hold"]))
        if "bitstream_ok" in row:
            print("pnr: %s seed %d bitstream %s" % (row["variant"], row["seed"], "packed" if row["bitstream_ok"] else "FAILED"))
        if "video_taps" in row:
            print("pnr: %s seed %d %s" % (row["variant"], row["seed"], " ".join(row["video_taps"])))

    # every run keeps its folder and its line above; the summary also takes what each run missed
    passed = True
    if args.release:
        passed = release(rows, args.variants)
        (build / "pnr" / ("summary%s.json" % TAG)).write_text(json.dumps(rows, indent=1, default=str))

    # a timing miss still writes the routed design and exits with 1; a run that did not route is a failure
    failed = [r for r in rows if not (r.get("routed") or PLACE_ONLY and r["exit"] == 0)
              or r.get("shell_same") is False or r.get("crossings_ok") is False
              or r.get("hold_ok") is False or r.get("unit_paths_ok") is False or r.get("video_taps_ok") is False
              or r.get("bitstream_ok") is False]
    for row in failed:
        print("pnr: %s seed %d FAIL, a run that did not route or failed a check" % (row["variant"], row["seed"]))
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
