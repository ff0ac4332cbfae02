#!/usr/bin/env python3
"""Planted faults"""
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status"]

# fixed operator list: name, pattern, replacement
OPERATORS = {
    "relational": (r"(?<![<>=!])<(?![<=])", "<="),
    "relational-eq": (r"<=(?!=)", "<"),
    "equality": (r"==", "!="),
    "inequality": (r"!=", "=="),
    "logical": (r"&&", "||"),
    "bitwise": (r"(?<!&)&(?!&)", "|"),
    "arithmetic": (r"(?<![+\d'])\+(?![+:=])", "-"),
    "constant": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "invert": (r"\b(1'b1)\b", "1'b0"),
}


def operand_span(line):
    # skip past a non-blocking assignment: the first "<=" outside parentheses is no operator
    depth = 0
    for i, c in enumerate(line):
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        elif line.startswith("<=", i) and depth == 0:
            return i + 2
    return 0


def mutate_line(line, operator):
    pattern, replacement = OPERATORS[operator]
    start = operand_span(line)
    head, tail = line[:start], line[start:]
    if replacement is None:
        new_tail = re.sub(pattern, lambda m: str(int(m.group(1)) + 1), tail, count=1)
    else:
        new_tail = re.sub(pattern, replacement, tail, count=1)
    return head + new_tail


def apply(text, anchor, operator):
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == anchor.strip()]
    if len(hits) != 1:
        raise ValueError("anchor found %d times" % len(hits))
    line = lines[hits[0]]
    new = mutate_line(line, operator)
    if new == line:
        raise ValueError("operator %s does not apply" % operator)
    lines[hits[0]] = new
    return "\n".join(lines)


# comments and declarations are never drawn
DECLARATIONS = ("//", "#", "input", "output", "inout", "logic", "wire", "localparam", "parameter",
                "typedef", "module", "import", "function", "endfunction")


def draw(args):
    rows = list(csv.DictReader(open(TABLE))) if TABLE.is_file() else []
    rng = random.Random(args.seed)
    source = (ROOT / args.file).read_text().split("\n")
    counts = {}
    for line in source:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    candidates = []
    for line in source:
        stripped = line.strip()
        if not stripped or stripped.startswith(DECLARATIONS) or counts[stripped] != 1 or "genvar" in stripped:
            continue
        if args.contains and not any(re.search(r"\b%s\b" % re.escape(word), stripped) for word in args.contains):
            continue
        for name in OPERATORS:
            if mutate_line(stripped, name) != stripped:
                candidates.append((stripped, name))
    if not candidates:
        sys.exit("draw: no line of %s can take a fault" % args.file)
    picks = rng.sample(candidates, min(args.count, len(candidates)))
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for anchor, operator in picks:
        rows.append({"id": next_id, "file": args.file, "anchor": anchor, "operator": operator, "check": args.check,
                     "status": ""})
        print("draw: row %d %s: %s on '%s'" % (next_id, args.file, operator, anchor))
        next_id += 1
    with open(TABLE, "w", newline="") as f:
        w = csv.DictWriter(f, FIELDS)
        w.writeheader()
        w.writerows(rows)


def copy_tree(dest):
    # the committed tree, never uncommitted edits
    dest.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", str(dest)], input=archive, check=True)


RUN_ALL = ROOT / "tests" / "top" / "run_all.sh"
RUN_LINE = re.compile(r"^top: (\S+) (started$|passed \(|expected failure|FAILED)")


def run_timeout():
    # the wall-clock limit that run_all.sh puts on each top-level run
    found = re.search(r"\btimeout (\d+) ", RUN_ALL.read_text()) if RUN_ALL.is_file() else None
    if not found:
        sys.exit("mutate: no run time-out found in %s" % RUN_ALL)
    return int(found.group(1))


class Outcome:
    def __init__(self):
        self.code = None
        self.seconds = 0.0
        self.timed_out = False
        self.started = {}
        self.ended = {}
        self.results = {}
        self.stopped_at = None


def run_check(check, dest, timeout, log, env=None):
    # Run one check in its own process group, time each top-level run by its start and end lines, and
    # kill the whole group at the time-out, since killing the shell alone leaves the simulations running.
    outcome = Outcome()
    start = time.time()
    process = subprocess.Popen(check, shell=True, cwd=dest, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True, env=env)

    def read():
        with open(log, "w") as out:
            for line in process.stdout:
                now = time.time() - start
                out.write("%8.1f %s" % (now, line))
                found = RUN_LINE.match(line)
                if found:
                    name, event = found.group(1), found.group(2).rstrip(" (")
                    if event == "started":
                        outcome.started[name] = now
                    else:
                        outcome.ended[name] = now
                        outcome.results[name] = event
                elif line.startswith("top: stopping at the first failure"):
                    outcome.stopped_at = now

    reader = threading.Thread(target=read)
    reader.start()
    try:
        outcome.code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        outcome.timed_out = True
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        outcome.code = process.returncode
    reader.join()
    outcome.seconds = time.time() - start
    return outcome


def first_failures(outcome, limit):
    # Split the runs that failed before the copy stopped at its first failure into those that a check
    # failed and those that run_all.sh killed at its time-out. Runs killed by the stop come later.
    checked, timed_out = [], []
    for name, event in outcome.results.items():
        if event != "FAILED" or (outcome.stopped_at is not None and outcome.ended[name] > outcome.stopped_at):
            continue
        duration = outcome.ended[name] - outcome.started.get(name, 0.0)
        (timed_out if duration >= 0.98 * limit else checked).append((name, duration))
    return checked, timed_out


def verdict(outcome, base, timeout, limit):
    # A time-out counts only where the unchanged tree finished the same work in under half of it,
    # because under load a slow copy would otherwise look like a caught fault.
    checked, timed_out = first_failures(outcome, limit)
    if checked:
        return True, "run %s failed its checks after %.0f s" % checked[0]
    if outcome.timed_out:
        if base.seconds < timeout / 2:
            return True, "the check reached the %d s time-out, and the unchanged tree took %.0f s" % (
                timeout, base.seconds)
        return False, ("the check reached the %d s time-out, and the unchanged tree took %.0f s, more than half "
                       "of it, so the time-out does not show the fault" % (timeout, base.seconds))
    if outcome.code == 0:
        return False, "the check passed"
    for name, duration in timed_out:
        if name not in base.results:
            return False, "run %s reached the %d s run time-out, and the unchanged tree has no such run" % (
                name, limit)
        taken = base.ended[name] - base.started.get(name, 0.0)
        if taken >= limit / 2:
            return False, ("run %s reached the %d s run time-out, and the unchanged tree's run took %.0f s, more "
                           "than half of it, so the time-out does not show the fault" % (name, limit, taken))
    if timed_out:
        return True, "run %s reached the %d s run time-out, and the unchanged tree's run took %.0f s" % (
            timed_out[0][0], limit, base.ended[timed_out[0][0]] - base.started.get(timed_out[0][0], 0.0))
    return True, "the check failed with exit status %d" % outcome.code


def run(args):
    table = Path(args.table).resolve()
    if not table.is_file():
        sys.exit("mutate: %s is missing" % table)
    rows = list(csv.DictReader(open(table)))
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        sys.exit("mutate: no rows")
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    limit = run_timeout()

    # every check must pass on the unchanged tree first, or a caught fault proves nothing
    def baseline(index, check):
        dest = build / ("baseline%d" % index)
        shutil.rmtree(dest, ignore_errors=True)
        copy_tree(dest)
        print("mutate: baseline, running '%s'" % check, flush=True)
        outcome = run_check(check, dest, args.baseline_timeout, build / ("baseline%d.log" % index))
        shutil.rmtree(dest, ignore_errors=True)
        print("mutate: baseline of '%s' %s after %.0f s, %d top-level runs timed" % (
            check, "timed out" if outcome.timed_out else "ended", outcome.seconds, len(outcome.ended)), flush=True)
        return check, outcome

    checks = sorted({r["check"] for r in rows if not r.get("status")})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = dict(pool.map(lambda item: baseline(*item), enumerate(checks)))
    for check, outcome in baselines.items():
        if outcome.timed_out:
            sys.exit("mutate: '%s' reaches its %d s time-out on the unchanged tree" % (check, args.baseline_timeout))
        if outcome.code != 0:
            sys.exit("mutate: '%s' fails on the unchanged tree with exit status %d" % (check, outcome.code))

    equivalent = [r for r in rows if r.get("status", "").startswith("equivalent")]
    for row in equivalent:
        print("mutate: row %s %s %s is listed as %s" % (row["id"], row["file"], row["operator"], row["status"]))
    rows = [r for r in rows if r not in equivalent]

    # Plant each fault in its own copy and run the copies side by side. The top-level runs
    # stop at their first failure here, because one failing run is enough to catch a fault.
    def plant(row):
        dest = build / ("fault%s" % row["id"])
        shutil.rmtree(dest, ignore_errors=True)
        copy_tree(dest)
        path = dest / row["file"]
        try:
            path.write_text(apply(path.read_text(), row["anchor"], row["operator"]))
        except (ValueError, FileNotFoundError) as error:
            print("mutate: row %s cannot be planted: %s" % (row["id"], error), flush=True)
            return False
        print("mutate: row %s %s %s, running '%s'" % (row["id"], row["file"], row["operator"], row["check"]), flush=True)
        outcome = run_check(row["check"], dest, args.timeout, build / ("fault%s.log" % row["id"]),
                            env=dict(os.environ, TOP_STOP_AT_FAILURE="1"))
        caught, reason = verdict(outcome, baselines[row["check"]], args.timeout, limit)
        print("mutate: row %s %s after %.0f s: %s" % (row["id"], "caught" if caught else "NOT caught", outcome.seconds,
                                                      reason), flush=True)
        if caught:
            shutil.rmtree(dest, ignore_errors=True)
        return caught

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        survived = [row["id"] for row, caught in zip(rows, pool.map(plant, rows)) if not caught]
    print("mutate: %d passed, %d failed" % (len(rows) - len(survived), len(survived)))
    sys.exit(1 if survived else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command")
    d = sub.add_parser("draw")
    d.add_argument("--file", required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--check", required=True)
    d.add_argument("--contains", nargs="*", help="draw only lines naming one of these identifiers")
    r = sub.add_parser("run")
    r.add_argument("--build", default="build/mutation")
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=1200, help="seconds a planted copy's check may take")
    r.add_argument("--baseline-timeout", type=int, default=3600, help="seconds the unchanged tree's check may take")
    r.add_argument("--table", default=str(TABLE), help="table of faults, tests/mutation/table.csv unless given")
    r.add_argument("--jobs", type=int, default=4, help="copies checked side by side")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "run":
        run(args)
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
