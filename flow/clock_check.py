#!/usr/bin/env python3
"""Holds the clock trees to their insertion and skew targets at each corner.

usage: clock_check.py REPORTS_DIR

Reads clocks_slow.txt and clocks_fast.txt of a stage. The targets apply at
the slow corner: core_clk 380 ps of insertion and 60 ps of skew over all its
registers, and each receive lane's 72 capture registers 150 ps and 25 ps.
The macros' clock pins are listed apart, since they are clocked early on
purpose (flow/settings.tcl, macro_clock_arrival). Exits 1 on a miss and 2 on
a missing report or line.
"""
import re
import sys

LATENCY = re.compile(r"^latency (\S+)\s+sinks\s+(\d+)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+spread\s+(-?[\d.]+) ps")
MACROS = re.compile(r"^macros\s+(\S+)\s+sinks\s+(\d+)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+spread\s+(-?[\d.]+) ps")
CAPTURE = re.compile(r"^capture (rx\d)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+skew\s+(-?[\d.]+) ps")
TARGETS = {"core_clk": (380.0, 60.0), "rx0": (150.0, 25.0), "rx1": (150.0, 25.0), "rx2": (150.0, 25.0),
           "rx3": (150.0, 25.0)}


def read(path):
    trees = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"clock check: {error}")
        sys.exit(2)
    for line in lines:
        macros = MACROS.match(line)
        if macros:
            trees[macros.group(1) + " macros"] = (float(macros.group(3)), float(macros.group(4)), float(macros.group(5)))
            continue
        found = LATENCY.match(line) or CAPTURE.match(line)
        if found and found.re is LATENCY:
            trees[found.group(1)] = (float(found.group(3)), float(found.group(4)), float(found.group(5)))
        elif found:
            trees[found.group(1)] = tuple(float(v) for v in found.groups()[1:])
    return trees


def main():
    reports = sys.argv[1]
    misses = 0
    for corner in ("slow", "fast"):
        trees = read(f"{reports}/clocks_{corner}.txt")
        for name in ["core_clk", "link_clk"] + [f"rx{lane}_clk" for lane in range(4)] + [f"rx{lane}" for lane in range(4)]:
            if name not in trees:
                print(f"clock check: no line for {name} in clocks_{corner}.txt")
                sys.exit(2)
            low, high, skew = trees[name]
            verdict = ""
            if corner == "slow" and name in TARGETS:
                insertion_target, skew_target = TARGETS[name]
                ok = high <= insertion_target and skew <= skew_target
                verdict = f"target {insertion_target:.0f} / {skew_target:.0f}: {'met' if ok else 'MISS'}"
                misses += not ok
            label = name if name.endswith("clk") else f"{name} capture"
            print(f"{corner:4s} {label:12s} insertion {low:6.1f} to {high:6.1f} ps  skew {skew:6.1f} ps  {verdict}")
            if f"{name} macros" in trees:
                low, high, skew = trees[f"{name} macros"]
                print(f"{corner:4s} {name + ' macros':12s} insertion {low:6.1f} to {high:6.1f} ps  (clocked early on purpose)")
    print(f"clock check: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
