#!/usr/bin/env python3
"""Clock tree insertion and skew targets, at both corners of a stage.

usage: clock_check.py REPORTS_DIR

Exits 1 on a miss and 2 on a missing report or line.
"""
import re
import sys

LATENCY = re.compile(r"^latency (\S+)\s+sinks\s+(\d+)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+spread\s+(-?[\d.]+) ps")
MACROS = re.compile(r"^macros\s+(\S+)\s+sinks\s+(\d+)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+spread\s+(-?[\d.]+) ps")
CAPTURE = re.compile(r"^capture (rx\d)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+skew\s+(-?[\d.]+) ps")

# insertion over every register of the clock, and skew over the registers
# that the skew target covers (a receive lane's capture registers only)
TARGETS = {"core_clk": (380.0, 60.0)}
for lane in range(4):
    TARGETS[f"rx{lane}_clk"] = (150.0, None)
    TARGETS[f"rx{lane}"] = (None, 25.0)


def read(path):
    trees = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"clock check: {error}")
        sys.exit(2)
    for line in lines:
        found = MACROS.match(line)
        if found:
            trees[found.group(1) + " macros"] = (float(found.group(3)), float(found.group(4)), float(found.group(5)))
            continue
        found = LATENCY.match(line)
        if found:
            trees[found.group(1)] = (float(found.group(3)), float(found.group(4)), float(found.group(5)))
            continue
        found = CAPTURE.match(line)
        if found:
            trees[found.group(1)] = tuple(float(value) for value in found.groups()[1:])
    return trees


def verdict(name, high, skew):
    if name not in TARGETS:
        return "", True
    insertion_target, skew_target = TARGETS[name]
    ok = True
    parts = []
    if insertion_target is not None:
        ok &= high <= insertion_target
        parts.append(f"insertion {insertion_target:.0f}")
    if skew_target is not None:
        ok &= skew <= skew_target
        parts.append(f"skew {skew_target:.0f}")
    return f"target {' / '.join(parts)}: {'met' if ok else 'MISS'}", ok


def main():
    reports = sys.argv[1]
    misses = 0
    names = ["core_clk", "link_clk"]
    for lane in range(4):
        names += [f"rx{lane}_clk", f"rx{lane}"]
    for corner in ("slow", "fast"):
        trees = read(f"{reports}/clocks_{corner}.txt")
        for name in names:
            if name not in trees:
                print(f"clock check: no line for {name} in clocks_{corner}.txt")
                sys.exit(2)
            low, high, skew = trees[name]
            text, ok = verdict(name, high, skew)
            misses += not ok
            label = name if name.endswith("clk") else f"{name} capture"
            print(f"{corner:4s} {label:12s} insertion {low:6.1f} to {high:6.1f} ps  skew {skew:6.1f} ps  {text}".rstrip())
            if f"{name} macros" in trees:
                low, high, skew = trees[f"{name} macros"]
                print(f"{corner:4s} {name + ' macros':12s} insertion {low:6.1f} to {high:6.1f} ps  (clocked early on purpose)")
    print(f"clock check: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
