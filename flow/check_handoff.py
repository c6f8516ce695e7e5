#!/usr/bin/env python3
"""Checks the hand-off views of the final layout.

usage: check_handoff.py HANDOFF_DIR TOP PIN_ORDER CORNER...

Corners are named as in flow/settings.tcl, slowest first. Every view must be
there and not empty, the abstract must hold every port bit of PIN_ORDER and
the supplies, and each timing view needs setup or hold checks and output arcs
of core_clk and link_clk. The first corner's clock-to-output must be later
than the last one's, early and late. Exits 1 on any miss.
"""
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "link_clk")
SUPPLIES = ("VDD", "VSS")
OUTPUT_ARCS = ("rising_edge", "falling_edge", "combinational")

CELL = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)')
BUS = re.compile(r'bus\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)')
DIRECTION = re.compile(r"direction\s*:\s*(\w+)")
TIMING = re.compile(r"timing\s*\(\s*\)")
RELATED = re.compile(r'related_pin\s*:\s*"?(\w+)"?')
TIMING_TYPE = re.compile(r"timing_type\s*:\s*(\w+)")
GROUP = re.compile(r"(\w+)\s*\(")
VALUES = re.compile(r'values\s*\(\s*"\s*([-\d.eE+]+)')


def view_names(top, corners):
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_power.v", f"{top}_func.sdc", f"{top}_shift.sdc"]
    for corner in corners:
        names += [f"{top}_{corner}.lib", f"{top}_{corner}.spef"]
    return names


def lef_pins(path, top):
    """Pins of the macro, each with its count of shapes, or None without the macro."""
    pins = None
    macro = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            if macro == top:
                pins = {}
        elif macro == top and words[0] == "PIN":
            pin = words[1]
            pins[pin] = 0
        elif macro == top and pin and words[0] == "RECT":
            pins[pin] += 1
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
    return pins


def liberty_arcs(path, top):
    """Timing groups of the cell, or None without the cell.

    The layout tool writes one pin, attribute or group opening a line, and
    puts the early arc of a pair in the group with an sdf_cond.
    """
    arcs = None
    cell = None
    pin = None
    direction = None
    bus_direction = None
    arc = None
    group = None
    for line in path.read_text().splitlines():
        text = line.strip()
        found = CELL.match(text)
        if found:
            cell = found.group(1)
            if cell == top:
                arcs = []
            continue
        if cell != top:
            continue
        if BUS.match(text):
            pin = None
            bus_direction = None
            arc = None
            continue
        found = PIN.match(text)
        if found:
            pin = found.group(1)
            direction = bus_direction
            arc = None
            continue
        found = DIRECTION.match(text)
        if found and arc is None:
            if pin is None:
                bus_direction = found.group(1)
            direction = found.group(1)
            continue
        if TIMING.match(text):
            arc = {"pin": pin, "direction": direction, "related": None, "type": None, "early": False, "rise": None}
            arcs.append(arc)
            group = None
            continue
        if arc is None:
            continue
        found = RELATED.match(text)
        if found:
            arc["related"] = found.group(1)
        found = TIMING_TYPE.match(text)
        if found:
            arc["type"] = found.group(1)
        if text.startswith("sdf_cond"):
            arc["early"] = True
        found = GROUP.match(text)
        if found and found.group(1) != "values":
            group = found.group(1)
        found = VALUES.match(text)
        if found and group == "cell_rise" and arc["rise"] is None:
            arc["rise"] = float(found.group(1))
    return arcs


def clock_to_output(arcs, pin):
    """First cell_rise value of the late and the early core_clk arc to the pin."""
    times = {False: None, True: None}
    for arc in arcs:
        if arc["pin"] == pin and arc["related"] == "core_clk" and arc["type"] == "rising_edge":
            if times[arc["early"]] is None:
                times[arc["early"]] = arc["rise"]
    return times[False], times[True]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    handoff = Path(sys.argv[1])
    top = sys.argv[2]
    pin_order = Path(sys.argv[3])
    corners = sys.argv[4:]
    failures = []

    # files
    for name in view_names(top, corners):
        path = handoff / name
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name} is empty")
        else:
            print(f"file {name:16s} {path.stat().st_size:>13,d} bytes")

    # abstract
    lef = handoff / f"{top}.lef"
    if lef.is_file():
        pins = lef_pins(lef, top)
        ports = [line.strip() for line in pin_order.read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        if pins is None:
            failures.append(f"{lef.name} has no macro {top}")
        else:
            missing = [name for name in ports + list(SUPPLIES) if name not in pins]
            bare = [name for name, shapes in pins.items() if shapes == 0]
            if missing:
                failures.append(f"{lef.name} lacks {len(missing)} pins, such as {missing[0]}")
            if bare:
                failures.append(f"{lef.name} has {len(bare)} pins without a shape, such as {bare[0]}")
            print(f"lef  macro {top}, {len(pins)} pins, {len(ports) - len(missing)} of {len(ports)} port bits")

    # timing views
    chosen = None
    times = {}
    for corner in corners:
        lib = handoff / f"{top}_{corner}.lib"
        if not lib.is_file() or lib.stat().st_size == 0:
            continue
        arcs = liberty_arcs(lib, top)
        if arcs is None:
            failures.append(f"{lib.name} has no cell {top}")
            continue
        counts = []
        for clock in CLOCKS:
            checks = sum(1 for arc in arcs if arc["related"] == clock and (arc["type"] or "").startswith(("setup", "hold")))
            outputs = sum(1 for arc in arcs if arc["related"] == clock and arc["type"] in OUTPUT_ARCS)
            if checks == 0 or outputs == 0:
                failures.append(f"{lib.name} has {checks} checks and {outputs} output arcs of {clock}")
            counts.append(f"{clock} {checks} checks and {outputs} output arcs")
        print(f"lib  {lib.name:16s} cell {top}, {', '.join(counts)}")
        if chosen is None:
            chosen = next((arc["pin"] for arc in arcs if arc["direction"] == "output"
                           and arc["related"] == "core_clk" and arc["type"] == "rising_edge"), None)
        if chosen is not None:
            times[corner] = clock_to_output(arcs, chosen)

    # clock-to-output across corners
    if len(corners) > 1 and chosen is None:
        failures.append("no output has a core_clk arc")
    elif len(corners) > 1:
        for corner in corners:
            late, early = times.get(corner, (None, None))
            if late is None or early is None:
                failures.append(f"{top}_{corner}.lib has no late and early core_clk arc to {chosen}")
            else:
                print(f"arc  {corner:6s} core_clk to {chosen}: rise {late:.2f} ps late, {early:.2f} ps early")
        slow = times.get(corners[0], (None, None))
        fast = times.get(corners[-1], (None, None))
        if None not in slow + fast and not (fast[0] < slow[0] and fast[1] < slow[1]):
            failures.append(f"{corners[-1]} clock-to-output at {chosen} is not shorter than {corners[0]}")

    for failure in failures:
        print(f"FAILED {failure}")
    print("hand-off views " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
