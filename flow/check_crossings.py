#!/usr/bin/env python3
"""Clock-crossing check on a routed design"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# clock nets by name fragment, and their periods in ns
CLOCKS = [
    ("vid_pclk", "pixel", 6.734),
    ("eth_rxc", "receive", 8.0),
    ("osc_25m", "reference", 40.0),
    ("capture", "SRAM capture", 6.667),
    ("sram", "SRAM", 6.667),
    ("etx", "Ethernet", 8.0),
    ("core", "core", 11.111),
]


# first stages of the synchronizers: me_sync (meta), me_sync_pulse (seen), me_sync_reset (stage)
SYNC_STAGE = re.compile(r"(meta|seen|stage)")

# related clocks of one PLL crossed by a plain register: (from, to, sink pattern, bound in ns)
RELATED = [("SRAM capture", "SRAM", re.compile(r"word_in|capture|dq_in"), 6.667 / 2)]


def domain(event):
    name = event.split(" ", 1)[-1]
    for fragment, label, period in CLOCKS:
        if fragment in name:
            return label, period
    return name, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--expected", default=str(Path(__file__).with_name("crossings.txt")))
    parser.add_argument("--out", help="table of every crossing found")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: the report has no detailed net timings")
    errors = []
    groups = defaultdict(lambda: {"bits": 0, "worst": 0.0, "bound": None})
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if end["event"] == net["event"]:
                continue
            source, source_period = domain(net["event"])
            sink, sink_period = domain(end["event"])
            if source_period is None or sink_period is None:
                errors.append("unknown clock on %s: %s -> %s" % (net["net"], net["event"], end["event"]))
                continue
            delay = max(end["delay"])
            bound = min(source_period, sink_period)
            related = next((r for r in RELATED if r[0] == source and r[1] == sink), None)
            if related:
                bound = related[3]
            instance = re.sub(r"\[\d+\]", "", end["cell"]).rsplit(".", 1)[0] if "." in end["cell"] else end["cell"]
            key = (source, sink, instance)
            groups[key]["bits"] += 1
            groups[key]["worst"] = max(groups[key]["worst"], delay)
            groups[key]["bound"] = bound
            if related and not related[2].search(end["cell"]):
                errors.append("%s -> %s into %s.%s: not the capture transfer" % (source, sink, end["cell"], end["port"]))
            elif not related and not SYNC_STAGE.search(end["cell"]):
                errors.append("%s -> %s into %s.%s: not a synchronizer stage" % (source, sink, end["cell"], end["port"]))
            if not re.search(r"TRELLIS_FF|_Q(_\d+)?$", net["driver"]):
                errors.append("%s -> %s from %s: the source is not a register" % (source, sink, net["driver"]))
            if delay > bound:
                errors.append("%s -> %s on %s: %.3f ns over the %.3f ns bound" % (source, sink, net["net"], delay, bound))

    expected = set()
    for line in Path(args.expected).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            source, sink, pattern = [p.strip() for p in line.split("|")]
            expected.add((source, sink, pattern))
    seen = set()
    for (source, sink, instance) in groups:
        match = [e for e in expected if e[0] == source and e[1] == sink and re.search(e[2], instance)]
        if not match:
            errors.append("crossing not in the list: %s -> %s at %s" % (source, sink, instance))
        seen |= set(match)
    for e in sorted(expected - seen):
        errors.append("listed crossing not found: %s -> %s at %s" % e)

    lines = ["| from | to | where | bits | worst routed delay (ns) | bound (ns) |", "|---|---|---|---|---|---|"]
    for (source, sink, instance), g in sorted(groups.items()):
        lines.append("| %s | %s | %s | %d | %.3f | %.3f |" % (source, sink, instance, g["bits"], g["worst"], g["bound"]))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for e in errors:
        print("check_crossings: " + e)
    print("check_crossings: %d crossings, %d errors" % (len(groups), len(errors)))
    sys.exit(1 if errors or not groups else 0)


if __name__ == "__main__":
    main()
