#!/usr/bin/env python3
"""Constraint check"""
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import pinplan  # noqa: E402

# clock frequencies the LPF must carry, MHz
CLOCKS = {"osc_25m": 25.0, "vid_pclk": 148.5, "eth_rxc": 125.0}
BANK_VOLTAGE = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 4: 3.3, 8: 3.3}
STANDARD_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}


def top_ports(path):
    text = path.read_text()
    header = text[text.index("(", text.index(") (")):text.index(");")]
    ports = {}
    for line in header.splitlines():
        m = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):0\])?\s*(.*?),?\s*$", line)
        if not m:
            continue
        width = int(m.group(3)) + 1 if m.group(3) else 1
        for name in m.group(4).split(","):
            name = name.strip()
            if name:
                ports[name] = width
    return ports


def main():
    errors = []
    pins = pinplan.load_pins()
    lpf = (ROOT / "flow" / "pins.lpf").read_text()
    locate = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf))
    iobuf = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))
    unparsed = [l for l in lpf.splitlines() if l and not l.startswith("#")
                and not re.match(r'(LOCATE COMP|IOBUF PORT) "[^"]+"', l)]
    errors += ["pins.lpf: unparsed line: %s" % l for l in unparsed]

    # every port bit has a pin and an I/O standard
    expected = set()
    for name, width in top_ports(ROOT / "rtl" / "top" / "me_top.sv").items():
        expected |= {name} if width == 1 else {"%s[%d]" % (name, i) for i in range(width)}
    if not expected:
        errors.append("me_top.sv: no ports parsed")
    for port in sorted(expected):
        if port not in locate:
            errors.append("%s: no LOCATE" % port)
        if port not in iobuf:
            errors.append("%s: no IO_TYPE" % port)
    for port in sorted(set(locate) - expected):
        errors.append("%s: constrained but not a port of me_top" % port)

    # pins exist, are used once, and the standard matches the bank supply
    seen = {}
    for port, pin in locate.items():
        if pin not in pins:
            errors.append("%s: pin %s is not a CABGA554 pin" % (port, pin))
            continue
        if pin in seen:
            errors.append("%s: pin %s already used by %s" % (port, pin, seen[pin]))
        seen[pin] = port
        bank = pins[pin]["bank"]
        standard = iobuf.get(port)
        if standard and STANDARD_VOLTAGE.get(standard) != BANK_VOLTAGE[bank]:
            errors.append("%s: %s in bank %d at %.1f V" % (port, standard, bank, BANK_VOLTAGE[bank]))

    # the plan's sides: video alone on the bottom, one SRAM bank a side
    sides = {"vid_": {4, 8}, "sa_": {0, 1}, "sb_": {6, 7}, "sc_": {2, 3}}
    for port, pin in locate.items():
        for prefix, banks in sides.items():
            if port.startswith(prefix) and pin in pins and pins[pin]["bank"] not in banks:
                errors.append("%s: bank %d is off its side" % (port, pins[pin]["bank"]))

    # clock constraints
    clocks = (ROOT / "flow" / "clocks.lpf").read_text()
    for port, mhz in CLOCKS.items():
        m = re.search(r'FREQUENCY PORT "%s" ([0-9.]+) MHZ;' % port, clocks)
        if not m:
            errors.append("clocks.lpf: no FREQUENCY for %s" % port)
        elif abs(float(m.group(1)) - mhz) > 1e-6:
            errors.append("clocks.lpf: %s at %s MHz, expected %.2f" % (port, m.group(1), mhz))

    # the CSV table agrees with the LPF
    with open(ROOT / "flow" / "pins.csv") as f:
        rows = [r for r in csv.reader(f) if r and not r[0].startswith("#")][1:]
    for port, pin, *_ in rows:
        if locate.get(port) != pin:
            errors.append("pins.csv: %s on %s, LPF says %s" % (port, pin, locate.get(port)))

    # the committed tables are what the generator writes
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(ROOT / "flow" / "pinplan.py"), scratch], check=True,
                       stdout=subprocess.DEVNULL)
        for name in ("pins.csv", "pins.lpf"):
            if (Path(scratch) / name).read_text() != (ROOT / "flow" / name).read_text():
                errors.append("%s differs from what flow/pinplan.py writes" % name)

    for e in errors:
        print("check_constraints: " + e)
    print("check_constraints: %d ports, %d errors" % (len(expected), len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
