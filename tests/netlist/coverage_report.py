#!/usr/bin/env python3
"""Line coverage of the RTL"""
import argparse
import sys
from pathlib import Path


def read_info(path):
    """Return {source file: {line: count}} from an lcov file."""
    files = {}
    current = None
    for text in path.read_text().splitlines():
        if text.startswith("SF:"):
            current = files.setdefault(str(Path(text[3:]).resolve()), {})
        elif text.startswith("DA:") and current is not None:
            line, count = text[3:].split(",")[:2]
            current[int(line)] = current.get(int(line), 0) + int(count)
        elif text == "end_of_record":
            current = None
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", type=Path)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--uncovered", type=Path, required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    args = parser.parse_args()
    if not args.info.is_file() or args.info.stat().st_size == 0:
        sys.exit("coverage: %s is missing or empty" % args.info)

    root = args.root.resolve()
    rtl = root / "rtl"
    sources = sorted(rtl.rglob("*.sv"))
    if not sources:
        sys.exit("coverage: no RTL under %s" % rtl)
    data = read_info(args.info)
    if not any(name.startswith(str(rtl) + "/") for name in data):
        sys.exit("coverage: %s holds no line of %s" % (args.info, rtl))

    # per-file table, testbench files left out
    rows = []
    absent = []
    for source in sources:
        lines = data.get(str(source))
        relative = source.relative_to(root)
        if not lines:
            absent.append(str(relative))
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((str(relative), hit, len(lines)))
    hit_total = sum(row[1] for row in rows)
    line_total = sum(row[2] for row in rows)
    percent = 100.0 * hit_total / line_total

    width = max(len(row[0]) for row in rows)
    print("coverage: %-*s %6s %6s %7s" % (width, "file", "hit", "lines", "percent"))
    for name, hit, total in rows:
        print("coverage: %-*s %6d %6d %6.1f%%" % (width, name, hit, total, 100.0 * hit / total))
    print("coverage: %-*s %6d %6d %6.1f%%" % (width, "total", hit_total, line_total, percent))
    for name in absent:
        print("coverage: %s has no line statements in the simulated build" % name)

    # list every line never reached, with its text
    with args.uncovered.open("w") as out:
        for source in sources:
            lines = data.get(str(source), {})
            missed = sorted(line for line, count in lines.items() if count == 0)
            if not missed:
                continue
            text = source.read_text().splitlines()
            out.write("%s: %d lines\n" % (source.relative_to(root), len(missed)))
            for line in missed:
                out.write("  %5d  %s\n" % (line, text[line - 1].rstrip() if line <= len(text) else ""))
    print("coverage: lines never reached listed in %s" % args.uncovered)

    if percent < args.bar:
        print("coverage: FAILED, %.1f%% of the RTL lines, the bar is %.0f%%" % (percent, args.bar))
        sys.exit(1)
    print("coverage: passed, %.1f%% of the RTL lines, the bar is %.0f%%" % (percent, args.bar))


if __name__ == "__main__":
    main()
