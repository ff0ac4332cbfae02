#!/usr/bin/env python3
"""Asynchronous reset fan-out"""
import argparse
import json
import re
import sys
from collections import deque

# The domain reset synchronizers keep their immediate assertion and may reach their own domain.
DOMAIN_RESET = re.compile(r"(.+\.)?resets\.g_reset\[\d+\]\.reset_sync")
EXAMPLES = 4

# flip-flops: the clock of every input, and the pins that set or clear at once
FLIP_FLOPS = {
    "TRELLIS_FF": {"clock": "CLK"},
    "IDDRX1F": {"clock": "SCLK", "async": ("RST",)},
    "ODDRX1F": {"clock": "SCLK", "async": ("RST",)},
    "IFS1P3DX": {"clock": "SCLK", "async": ("CD",)},
    "IFS1P3BX": {"clock": "SCLK", "async": ("PD",)},
    "OFS1P3DX": {"clock": "SCLK", "async": ("CD",)},
    "OFS1P3BX": {"clock": "SCLK", "async": ("PD",)},
}
MEMORIES = ("DP16KD", "TRELLIS_DPR16X4")
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG", "MULT18X18D")
# pads, PLLs and scope records end a path and are no load
OTHER = ("TRELLIS_IO", "EHXPLLL", "$scopeinfo")

BLOCK_RAM_PIN = re.compile(r"(DI|AD|CS|DO)([AB])\d+|(CE|OCE|WE|RST|CLK)([AB])")


def fail(message):
    sys.exit("async_resets: FAIL, " + message)


def say(text):
    print("async_resets: " + text, flush=True)


def signal(bits):
    return [bit for bit in bits if isinstance(bit, int)]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            fail("cannot read %s: %s" % (path, error))
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict):
            fail("%s has no modules" % path)
        tops = [module for module in modules.values()
                if isinstance(module, dict) and module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail("%d top modules in %s" % (len(tops), path))
        self.cells = tops[0].get("cells")
        if not isinstance(self.cells, dict) or not all(isinstance(cell, dict) for cell in self.cells.values()):
            fail("the top module of %s has no cell list" % path)
        self.names = {}
        for name, net in tops[0].get("netnames", {}).items():
            for bit in signal(net.get("bits", [])):
                self.names.setdefault(bit, []).append(name)

        # users of every net
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                if pin not in directions:
                    fail("%s in %s has no direction for pin %s" % (name, path, pin))
                if directions[pin] == "input":
                    for bit in signal(bits):
                        self.users.setdefault(bit, []).append((name, pin))

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return "net %d" % bit
        return min(names, key=lambda name: ("$" in name, name.count("."), len(name), name))

    def bits(self, name, pin):
        return signal(self.cells[name].get("connections", {}).get(pin, []))


def kind(cell):
    """flip-flop, memory, combinational or other, or None when the cell is unknown"""
    cell_type = cell.get("type")
    if cell_type in FLIP_FLOPS:
        return "flip-flop"
    if cell_type in MEMORIES:
        return "memory"
    if cell_type == "MULT18X18D":
        # a multiplier with its input, pipeline or output registers in use is a flip-flop too
        registers = [value for key, value in cell.get("parameters", {}).items()
                     if key.startswith("REG_") and key.endswith("_CLK")]
        return "combinational" if all(value == "NONE" for value in registers) else None
    if cell_type in COMBINATIONAL:
        return "combinational"
    if cell_type in OTHER:
        return "other"
    return None


def async_pins(cell):
    """pins that set or clear the cell at once"""
    cell_type = cell["type"]
    parameters = cell.get("parameters", {})
    if cell_type == "TRELLIS_FF":
        return ("LSR",) if parameters.get("SRMODE") == "ASYNC" else ()
    if cell_type == "DP16KD":
        return ("RSTA", "RSTB") if parameters.get("RESETMODE") == "ASYNC" else ()
    return FLIP_FLOPS.get(cell_type, {}).get("async", ())


def clock_pin(cell, pin):
    """clock of an input pin of a flip-flop or memory, None for a read-side input"""
    cell_type = cell["type"]
    if cell_type in FLIP_FLOPS:
        return FLIP_FLOPS[cell_type]["clock"]
    if cell_type == "TRELLIS_DPR16X4":
        return None if pin.startswith("RAD") else "WCK"
    match = BLOCK_RAM_PIN.fullmatch(pin)
    return "CLK" + (match.group(2) or match.group(4)) if match else "CLKA"


def depends(init, index):
    """whether a LUT4 with this INIT depends on input index (A = 0)"""
    if isinstance(init, int):
        table = [(init >> i) & 1 for i in range(16)]
    else:
        table = list(reversed(str(init).strip()))
    if len(table) != 16:
        return True
    return any(table[i] != table[i ^ (1 << index)] or table[i] not in (0, 1, "0", "1") for i in range(16))


def outputs_reached(cell, pin):
    """output pins of a combinational cell, or of a memory's read side, that an input pin reaches"""
    cell_type = cell["type"]
    directions = cell.get("port_directions", {})
    outputs = [name for name, direction in directions.items() if direction == "output"]
    if cell_type == "LUT4":
        index = "ABCD".find(pin)
        if index >= 0 and not depends(cell.get("parameters", {}).get("INIT", ""), index):
            return []
    if cell_type == "CCU2C" and pin.endswith("1"):
        return [name for name in outputs if name != "S0"]
    if cell_type == "TRELLIS_DPR16X4":
        return outputs if pin.startswith("RAD") else []
    return outputs


def instance_of(name):
    # a generated name carries no hierarchy, so such a cell forms an instance of its own
    if "$" in name or "." not in name:
        return name
    return name.rsplit(".", 1)[0]


def check(path):
    netlist = Netlist(path)
    cells = netlist.cells

    # classify every cell
    kinds = {}
    unknown = {}
    for name, cell in cells.items():
        kinds[name] = kind(cell)
        if kinds[name] is None:
            unknown.setdefault(str(cell.get("type")), []).append(name)
    say("%s: %d cells, %d flip-flops, %d memories"
        % (path, len(cells), sum(k == "flip-flop" for k in kinds.values()), sum(k == "memory" for k in kinds.values())))
    if unknown:
        for cell_type, names in sorted(unknown.items()):
            say("unknown cell type %s (%d cells, for example %s)" % (cell_type, len(names), sorted(names)[0]))
        fail("%s holds cell types this check cannot classify: %s" % (path, ", ".join(sorted(unknown))))
    if not any(k == "flip-flop" for k in kinds.values()):
        fail("%s holds no flip-flop" % path)

    # flip-flops that a signal sets or clears at once; a constant on the pin never does
    asynchronous = {}
    constant = 0
    for name, cell in cells.items():
        if kinds[name] not in ("flip-flop", "memory"):
            continue
        pins = async_pins(cell)
        nets = tuple(sorted(bit for pin in pins for bit in netlist.bits(name, pin)))
        if nets:
            asynchronous[name] = nets
        elif pins:
            constant += 1
    domain_resets = sorted(name for name in asynchronous if DOMAIN_RESET.fullmatch(instance_of(name)))
    say("%d flip-flops with an asynchronous set or reset, %d of them in %d domain reset synchronizers, "
        "%d more in asynchronous mode with a constant on the pin"
        % (len(asynchronous), len(domain_resets), len({instance_of(name) for name in domain_resets}), constant))
    if not domain_resets:
        fail("no domain reset synchronizer matches %s in %s" % (DOMAIN_RESET.pattern, path))

    # follow each one through combinational logic to the flip-flop inputs it reaches
    allowed = failed = 0
    for source in sorted(asynchronous):
        cell = cells[source]
        clock_names = (FLIP_FLOPS[cell["type"]]["clock"],) if cell["type"] in FLIP_FLOPS else ("CLKA", "CLKB")
        clock = tuple(bit for pin in clock_names for bit in netlist.bits(source, pin))
        domain_reset = source in domain_resets
        outputs = [pin for pin, direction in cell.get("port_directions", {}).items() if direction == "output"]
        queue = deque(bit for pin in outputs for bit in netlist.bits(source, pin))
        seen = set(queue)
        loads, domain = [], 0
        while queue:
            bit = queue.popleft()
            for user, pin in netlist.users.get(bit, []):
                user_kind = kinds[user]
                load_clock = None
                if user_kind in ("flip-flop", "memory"):
                    clock_name = clock_pin(cells[user], pin)
                    if clock_name is not None:
                        load_clock = tuple(netlist.bits(user, clock_name))
                if load_clock is None and user_kind in ("combinational", "memory"):
                    for output in outputs_reached(cells[user], pin):
                        for next_bit in netlist.bits(user, output):
                            if next_bit not in seen:
                                seen.add(next_bit)
                                queue.append(next_bit)
                    continue
                if load_clock is None:
                    continue

                # a stage of the same synchronizer shares instance, clock and set
                own_clock = bool(load_clock) and set(load_clock) <= set(clock)
                if (instance_of(user) == instance_of(source) and own_clock
                        and asynchronous.get(user) == asynchronous[source]):
                    continue
                if domain_reset and own_clock:
                    domain += 1
                else:
                    loads.append((user, pin, load_clock))
        clock_name = netlist.net_name(clock[0]) if clock else "no clock"
        if not loads:
            allowed += 1
            if domain:
                say("%s on %s reaches %d inputs, all in its own domain" % (source, clock_name, domain))
            continue
        failed += 1
        examples = ", ".join("%s.%s (%s)" % (user, pin, netlist.net_name(load[0]) if load else "no clock")
                             for user, pin, load in sorted(loads)[:EXAMPLES])
        say("FAIL %s on %s reaches %d flip-flop inputs outside its own synchronizer, for example %s"
            % (source, clock_name, len(loads), examples))
    say("%s: %d asynchronous flip-flops, %d allowed, %d failed" % (path, len(asynchronous), allowed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="flattened netlists (JSON) written by Yosys")
    args = parser.parse_args()
    passed = [check(path) for path in args.netlists]
    count = "%d netlist%s" % (len(passed), "" if len(passed) == 1 else "s")
    if all(passed):
        say("PASS on " + count)
    else:
        say("FAIL on %d of %s" % (passed.count(False), count))
        sys.exit(1)


if __name__ == "__main__":
    main()
