# Pixel clock route bound before routing, on a small design in nextpnr

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

FLOW = Path(__file__).resolve().parents[2] / "flow"
NET = "vid_pclk$TRELLIS_IO_IN"

# the pixel clock on its own ball, clocking a shift register through the global buffer
DESIGN = """
module top(input vid_pclk, input d, output reg [7:0] q);
  always @(posedge vid_pclk) q <= {q[6:0], d};
endmodule
"""
CONSTRAINTS = """
LOCATE COMP "vid_pclk" SITE "AA22";
IOBUF PORT "vid_pclk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "vid_pclk" 148.5 MHZ;
"""


def steps(routing):
    fields = routing.split(";")
    return list(zip(fields[0::3], fields[1::3], fields[2::3]))


def routing_of(path):
    nets = json.loads(Path(path).read_text())["modules"]["top"]["netnames"]
    return nets[NET]["attributes"]["ROUTING"]


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("route_lock")
    (folder / "top.v").write_text(DESIGN)
    (folder / "top.lpf").write_text(CONSTRAINTS)
    print("synthesizing the small design")
    subprocess.run(["yosys", "-q", "-p", "synth_ecp5 -top top -json %s" % (folder / "top.json"), str(folder / "top.v")],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"), timeout=300)
    return folder


def place_and_route(folder, name, routes, seed):
    lock = folder / ("%s_lock.json" % name)
    lock.write_text(json.dumps({"pixel_clock_routes": routes}))
    print("place and route %s, seed %d" % (name, seed))
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(folder / "top.json"),
         "--lpf", str(folder / "top.lpf"), "--lpf-allow-unconstrained", "--seed", str(seed),
         "--pre-route", str(FLOW / "preroute.py"), "--write", str(folder / ("%s.json" % name))],
        capture_output=True, text=True, timeout=600,
        env=dict(os.environ, ME_SHELL_LOCK=str(lock), ME_PLACEMENT_OUT=str(folder / ("%s_placed.json" % name))))
    output = result.stdout + result.stderr
    print("\n".join(line for line in output.splitlines() if "preroute" in line or "ERROR" in line))
    return result.returncode, output


def test_locked_route_is_kept(netlist):
    code, output = place_and_route(netlist, "free", {}, 1)
    assert code == 0, output
    assert "route of %s locked" % NET not in output
    free = routing_of(netlist / "free.json")
    assert {strength for _, _, strength in steps(free) if strength} == {"1"}

    code, output = place_and_route(netlist, "locked", {NET: free}, 9)
    assert code == 0, output
    pips = sum(1 for _, pip, _ in steps(free) if pip)
    assert "preroute: route of %s locked, %d pips from" % (NET, pips) in output
    locked = routing_of(netlist / "locked.json")
    assert {(wire, pip) for wire, pip, _ in steps(locked)} == {(wire, pip) for wire, pip, _ in steps(free)}
    assert {strength for _, _, strength in steps(locked) if strength} == {"5"}


def test_route_from_another_pad_stops_the_run(netlist):
    code, output = place_and_route(netlist, "free2", {}, 1)
    assert code == 0, output
    free = routing_of(netlist / "free2.json")
    source = next(wire for wire, pip, _ in steps(free) if pip == "")
    moved = free.replace(source + ";;", source.replace("X", "X1", 1) + ";;")
    code, output = place_and_route(netlist, "moved", {NET: moved}, 1)
    assert code != 0
    assert "preroute: the locked route of %s starts at" % NET in output


def without(routing, wire):
    return "".join("%s;%s;%s;" % step for step in steps(routing) if step[0] and step[0] != wire)


def test_route_short_of_its_sink_stops_the_run(netlist):
    code, output = place_and_route(netlist, "free3", {}, 1)
    assert code == 0, output
    free = routing_of(netlist / "free3.json")
    sink = next(wire for wire, _, _ in steps(free) if wire.split("/")[-1].startswith("G_CLKI_"))
    code, output = place_and_route(netlist, "short", {NET: without(free, sink)}, 1)
    assert code != 0
    assert "preroute: the locked route of %s misses its sink %s" % (NET, sink) in output


def test_route_with_a_gap_stops_the_run(netlist):
    code, output = place_and_route(netlist, "free4", {}, 1)
    assert code == 0, output
    free = routing_of(netlist / "free4.json")
    middle = [wire for wire, pip, _ in steps(free) if pip and not wire.split("/")[-1].startswith("G_CLKI_")][3]
    code, output = place_and_route(netlist, "gap", {NET: without(free, middle)}, 1)
    assert code != 0
    assert "preroute: the locked route of %s is broken at" % NET in output
