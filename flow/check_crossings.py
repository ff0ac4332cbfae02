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

UNCLOCKED = "<async>"

# first stages of the synchronizers: me_sync and the FIFO pointers (meta), me_sync_pulse (seen),
# me_sync_reset (stage)
SYNC_STAGE = re.compile(r"(\w+_)?meta|seen|stage")
DATA_PORTS = ("DI", "M")
FLIP_FLOP = re.compile(r"(?P<instance>.+)\.(?P<register>[^.]+?)_TRELLIS_FF_Q(_\d+)?")

# Pins of me_top without a clock. Their paths get the destination period as a bound, because
# the pin has no clock to relate to, and a longer wire would only mean a synchronizer placed
# far from its pin.
ASYNC_INPUTS = ("rst_n", "vid_lock")

# Pad cells: those nextpnr inserts for a port, and the pad buffers (BB) of me_io_bidir
PAD = re.compile(r".+\$tr_io|shell\.(bank_[abc]_pins\.g_dq\[\d+\]\.bidir|mdio_pin)\.buffer")

# Pads whose I/O logic holds an input register (the SRAM data pins). Every other IOLOGIC
# output is a plain or delayed pad signal, or stays in its own domain.
INPUT_REGISTER_PADS = re.compile(r"s[abc]_dq\[\d+\]\$tr_io|shell\.bank_[abc]_pins\.g_dq\[\d+\]\.bidir\.buffer")

# The transfer register takes the captured word on the SRAM edge after the capture edge, so
# the path gets the part of the period after the capture phase, which is read from the PLL in
# the netlist. The routed net delay is compared, so the clock-to-output of the capture
# register and the setup of the transfer register come out of the margin.
CAPTURE_NET = re.compile(r"(.+\.)?capture_clk")
TRANSFER = re.compile(r".+\.word_in_TRELLIS_FF_Q(_\d+)?")
RELATED = []


def fail(message):
    sys.exit("check_crossings: " + message)


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name)
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    if isinstance(value, str) and value.isdigit():
        return int(value)
    fail("PLL %s has no integer %s" % (cell.get("name", "?"), name))


def capture_phase(path):
    # Phase of CLKOS2 against CLKOS in degrees of their period, from coarse steps of one
    # VCO cycle and fine steps of an eighth. Both outputs must share a divider.
    try:
        netlist = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail("cannot read the netlist: %s" % error)
    found = []
    nets = [net for module in netlist.get("modules", {}).values() for net in module.get("netnames", {})]
    if not any(CAPTURE_NET.fullmatch(net) for net in nets):
        return None
    for module in netlist.get("modules", {}).values():
        names = module.get("netnames", {})
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") != "EHXPLLL":
                continue
            cell = dict(cell, name=name)
            bits = cell.get("connections", {}).get("CLKOS2")
            if bits and any(CAPTURE_NET.fullmatch(net) and info.get("bits") == bits for net, info in names.items()):
                found.append(cell)
    if len(found) != 1:
        fail("expected one PLL driving the capture clock in %s, found %d" % (path, len(found)))
    pll = found[0]
    divider = parameter(pll, "CLKOS2_DIV")
    if divider != parameter(pll, "CLKOS_DIV"):
        fail("the capture and SRAM clocks of %s have different dividers" % pll["name"])
    steps = 8 * (parameter(pll, "CLKOS2_CPHASE") - parameter(pll, "CLKOS_CPHASE")) \
        + parameter(pll, "CLKOS2_FPHASE") - parameter(pll, "CLKOS_FPHASE")
    return (steps * 45.0 / divider) % 360


def domain(event):
    name = event.split(" ", 1)[-1]
    for fragment, label, period in CLOCKS:
        if fragment in name:
            return label, period
    return name, None


def pin_of(cell):
    return cell.split("$tr_io", 1)[0] if "$tr_io" in cell else None


def is_register(net):
    if net["port"] == "Q":
        return True
    driver = net["driver"]
    return (net["port"] == "INFF" and driver.endswith("$IOL")
            and bool(INPUT_REGISTER_PADS.fullmatch(driver[:-len("$IOL")])))


def without_index(name):
    return re.sub(r"\[\d+\]", "", name)


def from_reset_request(net, end):
    # A domain reset synchronizer (me_sync_reset) sets its flip-flops at once through LSR,
    # straight from the request register at its input, and releases them on its own clock.
    # The register carries the name of one synchronizer but can serve every copy of a generate
    # loop, so the index is dropped before the instances are compared.
    source = FLIP_FLOP.fullmatch(net["driver"])
    sink = FLIP_FLOP.fullmatch(end["cell"])
    return (net["port"] == "Q" and source is not None and sink is not None
            and source["register"] == "request" and sink["register"] in ("stage", "rst")
            and without_index(source["instance"]) == without_index(sink["instance"]))


def check_path(net, end, errors):
    source, source_period = domain(net["event"])
    sink, sink_period = domain(end["event"])
    pin = pin_of(net["driver"])
    if net["event"] == UNCLOCKED and net["port"] == "O" and pin in ASYNC_INPUTS:
        source, source_period = pin, sink_period
    if source_period is None or sink_period is None:
        errors.append("unknown clock on %s: %s -> %s" % (net["net"], net["event"], end["event"]))
        return None

    where = "%s -> %s into %s.%s" % (source, sink, end["cell"], end["port"])
    related = next((r for r in RELATED if r[0] == source and r[1] == sink), None)
    bound = related[3] if related else min(source_period, sink_period)
    sink_register = FLIP_FLOP.fullmatch(end["cell"])
    if end["port"] == "LSR":
        if not from_reset_request(net, end):
            errors.append("%s: not a reset synchronizer's own set path" % where)
    elif end["port"] not in DATA_PORTS:
        errors.append("%s: not a data input" % where)
    elif related:
        if not related[2].fullmatch(end["cell"]):
            errors.append("%s: not the capture transfer" % where)
    elif not (sink_register and SYNC_STAGE.fullmatch(sink_register["register"])):
        errors.append("%s: not a synchronizer stage" % where)

    if source not in ASYNC_INPUTS and not is_register(net):
        errors.append("%s -> %s from %s.%s: the source is not a register" % (source, sink, net["driver"], net["port"]))
    delay = max(end["delay"])
    if delay > bound:
        errors.append("%s -> %s on %s: %.3f ns over the %.3f ns bound" % (source, sink, net["net"], delay, bound))
    instance = without_index(end["cell"]).rsplit(".", 1)[0] if "." in end["cell"] else end["cell"]
    return (source, sink, instance), delay, bound


def read_list(path):
    known = {label for _, label, _ in CLOCKS}
    expected = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail("cannot read the crossing list: %s" % error)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            fail("%s line %d: expected 'source | sink | instance regex'" % (path, number))
        source, sink, pattern = fields
        if source not in known and source not in ASYNC_INPUTS:
            fail("%s line %d: unknown source %r" % (path, number, source))
        if sink not in known:
            fail("%s line %d: unknown sink %r" % (path, number, sink))
        try:
            regex = re.compile(pattern)
        except re.error as error:
            fail("%s line %d: bad pattern: %s" % (path, number, error))
        expected.append((source, sink, pattern, regex))
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="routed or synthesized netlist (JSON) with the PLLs")
    parser.add_argument("--expected", default=str(Path(__file__).with_name("crossings.txt")))
    parser.add_argument("--out", help="table of every crossing found")
    args = parser.parse_args()

    # read the list, the capture phase and the report
    expected = read_list(args.expected)
    # A design that takes the read word in its I/O cells on the SRAM clock has no capture clock,
    # and any path from a capture domain is then an error like any other unlisted crossing.
    phase = capture_phase(args.netlist)
    if phase is None:
        print("check_crossings: no capture clock in %s, so no capture transfer" % args.netlist, flush=True)
    else:
        RELATED.append(("SRAM capture", "SRAM", TRANSFER, 6.667 * (360 - phase) / 360))
        print("check_crossings: capture clock at %.1f degrees after the SRAM clock" % phase, flush=True)
    print("check_crossings: %d listed crossings in %s" % (len(expected), args.expected), flush=True)
    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        fail("cannot read the report: %s" % error)
    if not isinstance(report, dict) or "detailed_net_timings" not in report:
        fail("the report has no detailed net timings")
    nets = report["detailed_net_timings"]
    print("check_crossings: %d nets in %s" % (len(nets), args.report), flush=True)

    # check every path between clocks
    errors = []
    groups = defaultdict(lambda: {"bits": 0, "worst": 0.0, "bound": None})
    pads = []
    for net in nets:
        for end in net["endpoints"]:
            if end["event"] == net["event"]:
                continue

            # Paths into an output pad leave the device, so the I/O budget covers them.
            if (end["event"] == UNCLOCKED and net["event"] != UNCLOCKED
                    and PAD.fullmatch(end["cell"]) and end["port"] in ("I", "T")):
                pads.append((max(end["delay"]), end["cell"], end["port"]))
                continue

            path = check_path(net, end, errors)
            if path is None:
                continue
            key, delay, bound = path
            groups[key]["bits"] += 1
            groups[key]["worst"] = max(groups[key]["worst"], delay)
            groups[key]["bound"] = bound
    if pads:
        worst = max(pads)
        print("check_crossings: %d paths into output pads left to the I/O budget, the longest %.3f ns into %s.%s"
              % (len(pads), worst[0], worst[1], worst[2]))
    if not groups:
        errors.append("no crossing found in the report")

    # compare with the list
    seen = set()
    for (source, sink, instance) in sorted(groups):
        match = [e[:3] for e in expected if e[0] == source and e[1] == sink and e[3].fullmatch(instance)]
        if not match:
            errors.append("crossing not in the list: %s -> %s at %s" % (source, sink, instance))
        seen |= set(match)
    for entry in expected:
        if entry[:3] not in seen:
            errors.append("listed crossing not found: %s -> %s at %s" % entry[:3])

    # table and verdict
    lines = ["| from | to | where | bits | worst routed delay (ns) | bound (ns) |", "|---|---|---|---|---|---|"]
    for (source, sink, instance), group in sorted(groups.items()):
        lines.append("| %s | %s | %s | %d | %.3f | %.3f |"
                     % (source, sink, instance, group["bits"], group["worst"], group["bound"]))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for error in errors:
        print("check_crossings: " + error)
    print("check_crossings: %d crossings, %d errors" % (len(groups), len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
