#!/usr/bin/env python3
"""Worst path of each clock in a nextpnr report"""
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit("critical_paths: " + message)


def main():
    if len(sys.argv) != 2:
        fail("usage: critical_paths.py report.json")
    try:
        report = json.loads(Path(sys.argv[1]).read_text())
    except (OSError, ValueError) as error:
        fail("cannot read the report: %s" % error)
    paths = report.get("critical_paths") if isinstance(report, dict) else None
    if not paths:
        fail("the report has no critical paths")

    print("| From | To | Start | End | Delay (ns) | Routing (ns) | Logic levels | Longest wire |")
    print("|---|---|---|---|---|---|---|---|")
    for path in paths:
        steps = path.get("path", [])
        if not steps:
            fail("empty path from %s to %s" % (path.get("from"), path.get("to")))
        total = sum(step["delay"] for step in steps)
        routing = [step for step in steps if step["type"] == "routing"]
        longest = max(routing, key=lambda step: step["delay"]) if routing else None
        levels = sum(1 for step in steps if step["type"] == "logic")
        wire = "-" if longest is None else "%.2f ns %s (%d,%d)->(%d,%d)" % (
            longest["delay"], longest.get("net", "?"),
            *longest["from"]["loc"], *longest["to"]["loc"])
        print("| %s | %s | `%s` | `%s.%s` | %.2f | %.2f | %d | %s |" % (
            path["from"], path["to"], steps[0]["from"]["cell"], steps[-1]["to"]["cell"], steps[-1]["to"]["port"],
            total, sum(step["delay"] for step in routing), levels, wire))


if __name__ == "__main__":
    main()
