#!/usr/bin/env python3
"""Planted faults"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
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
        for name in OPERATORS:
            if mutate_line(stripped, name) != stripped:
                candidates.append((stripped, name))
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


def run(args):
    if not TABLE.is_file():
        sys.exit("mutate: %s is missing" % TABLE)
    rows = list(csv.DictReader(open(TABLE)))
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        sys.exit("mutate: no rows")
    build = Path(args.build).resolve()

    # every check must pass on the unchanged tree first, or a caught fault proves nothing
    def baseline(index, check):
        dest = build / ("baseline%d" % index)
        shutil.rmtree(dest, ignore_errors=True)
        copy_tree(dest)
        print("mutate: baseline, running '%s'" % check, flush=True)
        result = subprocess.run(check, shell=True, cwd=dest, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=args.timeout)
        shutil.rmtree(dest, ignore_errors=True)
        return check, result.returncode

    checks = sorted({r["check"] for r in rows if not r.get("status")})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for check, code in pool.map(lambda item: baseline(*item), enumerate(checks)):
            if code != 0:
                sys.exit("mutate: '%s' fails on the unchanged tree" % check)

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
        start = time.time()
        print("mutate: row %s %s %s, running '%s'" % (row["id"], row["file"], row["operator"], row["check"]), flush=True)
        result = subprocess.run(row["check"], shell=True, cwd=dest, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=args.timeout,
                                env=dict(os.environ, TOP_STOP_AT_FAILURE="1"))
        caught = result.returncode != 0
        print("mutate: row %s %s after %.0f s" % (row["id"], "caught" if caught else "NOT caught", time.time() - start),
              flush=True)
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
    r = sub.add_parser("run")
    r.add_argument("--build", default="build/mutation")
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=1200)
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
