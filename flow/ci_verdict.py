#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CORNER_KEYS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LAYOUT_COUNTS = ["macros", "macro_faults", "cells_on_macros", "supply_pins", "unconnected_supply_pins",
                 "grid_faults", "routed_nets", "unrouted_nets", "wiring_faults", "router_violations"]
LAYOUT_DETAILS = {"macro", "cell", "supply", "grid", "unrouted"}
LAYOUT_FAULTS = ["macro_faults", "cells_on_macros", "unconnected_supply_pins", "grid_faults", "unrouted_nets",
                 "wiring_faults", "router_violations"]
LAYOUT_SEEN = ["macros", "supply_pins", "routed_nets"]
TIMING_COUNTS = ["unmatched_queries", "unconstrained_endpoints", "forwarded_clock_ports"]
LATE_CHECKS = {"setup", "output_setup", "recovery", "clock_gating_setup"}
EARLY_CHECKS = {"hold", "output_hold", "removal", "clock_gating_hold"}


def read_pending(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def is_pending(key, pending):
    name, check, item = key.split(":", 2)
    for entry in pending:
        parts = entry.split(":", 2)
        if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(name, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def read_report(path, failures):
    """Lines of a report as (key, words), or None where it cannot be read whole."""
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report]
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error.strerror})")
        return None
    if not lines or lines[-1] != "end":
        failures.append(f"{path}: ends before its last line")
        return None
    return [(number, line.split(" ", 1)[0], line.split(" ", 1)[1:]) for number, line in
            enumerate(lines[:-1], 1)]


def read_layout(path, lines, failures):
    counts = {}
    for number, key, rest in lines:
        if key in LAYOUT_COUNTS and rest and re.fullmatch(r"\d+", rest[0]) and key not in counts:
            counts[key] = int(rest[0])
        elif key in LAYOUT_DETAILS and rest:
            continue
        elif key == "database" and rest:
            continue
        else:
            failures.append(f"{path}:{number}: unparsed line '{' '.join([key] + rest)}'")
    for key in LAYOUT_COUNTS:
        if key not in counts:
            failures.append(f"{path}: no {key} line")
    return counts


def read_timing(path, lines, failures):
    found = {"slacks": []}
    for number, key, rest in lines:
        words = rest[0].split() if rest else []
        if key in ("mode", "corner", "sdc") and len(words) == 1 and key not in found:
            found[key] = words[0]
        elif key in TIMING_COUNTS and len(words) == 1 and words[0].isdigit() and key not in found:
            found[key] = int(words[0])
        elif key in ("unmatched", "unconstrained") and words:
            found.setdefault(key, []).append(" ".join(words))
        elif key == "slack" and len(words) == 5 and re.fullmatch(r"-?\d+(\.\d+)?", words[2]) \
                and words[3].isdigit():
            found["slacks"].append((words[0], words[1], float(words[2]), int(words[3]), words[4]))
        else:
            failures.append(f"{path}:{number}: unparsed line '{' '.join([key] + rest)}'")
    for key in ["mode", "corner", "sdc"] + TIMING_COUNTS:
        if key not in found:
            failures.append(f"{path}: no {key} line")
    checks = {check for check, *rest in found["slacks"]}
    if not checks & LATE_CHECKS:
        failures.append(f"{path}: no setup slack")
    if not checks & EARLY_CHECKS:
        failures.append(f"{path}: no hold slack")
    if len(found.get("unmatched", [])) != found.get("unmatched_queries", 0):
        failures.append(f"{path}: {found.get('unmatched_queries')} unmatched queries stated, "
                        f"{len(found.get('unmatched', []))} listed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    failures = []
    notes = []

    pending = read_pending(args.pending)
    layouts = []
    timings = {}
    for path in args.reports:
        lines = read_report(path, failures)
        if lines is None:
            continue
        first = lines[0][1] if lines else None
        if first == "database":
            layouts.append((path, read_layout(path, lines, failures)))
        elif first == "mode":
            found = read_timing(path, lines, failures)
            scene = (found.get("mode"), found.get("corner"))
            if scene in timings:
                failures.append(f"{path}: a second report of {scene[0]} at {scene[1]}")
            timings[scene] = (path, found)
        else:
            failures.append(f"{path}: neither a layout nor a timing report")

    # layout
    if len(layouts) != 1:
        failures.append(f"{len(layouts)} layout reports given, not one")
    for path, counts in layouts:
        for key in LAYOUT_SEEN:
            if counts.get(key) == 0:
                failures.append(f"{path}: the layout has no {key.replace('_', ' ')}, so nothing was checked")
        for key in LAYOUT_FAULTS:
            if counts.get(key, 0):
                failures.append(f"{path}: {key.replace('_', ' ')} {counts[key]}")
        notes.append(f"layout: {counts.get('macros')} macros, {counts.get('supply_pins')} supply pins, "
                     f"{counts.get('routed_nets')} routed nets")

    # constraints and slack, by mode and corner
    misses = {}
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in timings:
                failures.append(f"no timing report of {mode} at {corner}")
    for (mode, corner), (path, found) in sorted(timings.items(), key=lambda item: str(item[0])):
        if mode not in args.modes or corner not in args.corners:
            failures.append(f"{path}: {mode} at {corner} is not a mode and corner of the check")
            continue
        if corner not in CORNER_KEYS:
            failures.append(f"{path}: corner {corner} has no sign-off key")
            continue
        for query in found.get("unmatched", []):
            failures.append(f"{path}: {query} matches nothing")
        if found.get("unconstrained_endpoints", 0):
            example = found.get("unconstrained", ["?"])[0]
            failures.append(f"{path}: {found['unconstrained_endpoints']} unconstrained endpoints, such as {example}")
        for check, group, worst, failing, endpoint in found["slacks"]:
            if worst >= 0 and failing == 0:
                continue
            key = f"{args.design}:slack:{check}/{mode}/{CORNER_KEYS[corner]}"
            least, count, groups, where = misses.get(key, (worst, 0, [], endpoint))
            if worst < least:
                least, where = worst, endpoint
            misses[key] = (least, count + failing, groups + [group], where)
    for key, (worst, count, groups, where) in sorted(misses.items()):
        line = f"{key}: {worst:.1f} ps at {where}, {count} endpoints ({', '.join(groups)})"
        if is_pending(key, pending):
            notes.append(f"pending {line}")
        else:
            failures.append(f"{line}, not in {args.pending}")

    for note in notes:
        print(note)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        print(f"route checks: {len(failures)} failures")
        sys.exit(1)
    print("route checks: pass")


if __name__ == "__main__":
    main()
