#!/usr/bin/env python3
"""Per-unit synthesis figures beside the estimates"""
import re
import sys
from pathlib import Path

# unit, module name, count, LUT estimate (A, B), EBR estimate, MULT18 estimate
ESTIMATES = [
    ("Refinement lane", "me_lane", 10, (1500, 1750), 4, 0),
    ("Pyramid and coarse search", "me_coarse", 1, (10000, 10000), 20, 0),
    ("Rung scaler", "me_scaler", 3, (2400, 2400), 4, 32),
    ("Current block-row store", "me_store", 1, (1000, 1000), 100, 0),
    ("Vector broadcast and window scheduler", "me_sched", 1, (2500, 2500), 4, 0),
    ("UDP/IP, ARP, packetizer, register bus", "me_host", 1, (2300, 2300), 4, 0),
]
CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def module_totals(text):
    """Per-module cell counts including submodules, from a hierarchical `stat`."""
    blocks = re.split(r"\n=== (.*?) ===\n", text)
    own, children = {}, {}
    for i in range(1, len(blocks), 2):
        name, body = blocks[i], blocks[i + 1]
        if name.startswith("design hierarchy"):
            continue
        counts = {c: int(m.group(1)) for c in CELLS for m in [re.search(r"^\s+(\d+)\s+%s\s*$" % c, body, re.M)] if m}
        own[name] = counts
    return own


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_report.py UNITS_A.txt UNITS_B.txt")
    rows = []
    for variant, path in zip("AB", sys.argv[1:]):
        own = module_totals(Path(path).read_text())
        if not own:
            sys.exit("unit_report: no modules in %s" % path)
        for label, module, count, luts, ebr, mult in ESTIMATES:
            # an instance and everything below it share its hierarchical prefix
            instances = [n.split("$", 1)[1] for n in own if n.split("$", 1)[0] == module]
            if not instances:
                sys.exit("unit_report: %s not found in %s" % (module, path))
            total = dict.fromkeys(CELLS, 0)
            for name, counts in own.items():
                if "$" in name and any(name.split("$", 1)[1].startswith(i) for i in instances):
                    for c in CELLS:
                        total[c] += counts.get(c, 0)
            lut_eq = (total["LUT4"] + 2 * total["CCU2C"] + 6 * total["TRELLIS_DPR16X4"]) // count
            rows.append((variant, label, count, lut_eq, luts[variant == "B"], total["TRELLIS_FF"] // count,
                         total["DP16KD"] // count, ebr, total["MULT18X18D"] // count, mult))
    print("| Variant | Unit | Count | LUT sites each | Estimate | FF each | EBR each | Estimate | MULT18 each | Estimate |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for r in rows:
        print("| %s | %s | %d | %s | %s | %s | %d | %d | %d | %d |" % (r[0], r[1], r[2], format(r[3], ","), format(r[4], ","),
                                                                  format(r[5], ","), r[6], r[7], r[8], r[9]))


if __name__ == "__main__":
    main()
