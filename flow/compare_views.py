#!/usr/bin/env python3
"""Compares the hand-off views of two releases: abstract LEF, and the area and tables of each Liberty view.

usage: compare_views.py OLD_DIR NEW_DIR TOP CORNER...
"""
import re
import sys
from pathlib import Path


def tables(path):
    # every values() table, keyed by the pin, arc and table that hold it
    text = Path(path).read_text()
    area = re.search(r"^\s*area\s*:\s*([\d.]+)\s*;", text, re.M)
    if not area:
        raise SystemExit("compare_views: %s has no area" % path)
    # the templates' index points, so that tables written on different
    # points are compared where their points agree
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = [[float(x) for x in re.search(r'index_%d\("([^"]*)"\)' % n, body).group(1).split(",")]
                   for n in (1, 2) if "index_%d" % n in body]
        templates[name] = indices
    found = {}
    template = None
    pin = related = timing_type = None
    group = None
    seen = {}
    lines = iter(text.splitlines())
    for line in lines:
        words = line.strip()
        # a table's values may run over several lines, up to ");"
        while words.startswith("values") and ");" not in words:
            words += " " + next(lines).strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", words)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", words)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(\w+)\s*\(\s*([\w\"]*)\s*\)\s*\{", words)
        if match and match.group(1) not in ("pin", "timing", "bus", "cell", "library", "type", "lu_table_template"):
            group = match.group(1)
            template = match.group(2)
            continue
        if words.startswith("values"):
            numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", words[words.index("("):].replace("\\", " "))]
            base = (pin, related, timing_type, group)
            seen[base] = seen.get(base, 0) + 1
            indices = templates.get(template, [])
            if template == "scalar" or not indices:
                points = [()]
            elif len(indices) == 1:
                points = [(a,) for a in indices[0]]
            else:
                points = [(a, b) for a in indices[0] for b in indices[1]]
            if len(points) != len(numbers):
                raise SystemExit("compare_views: a table of %s on %s has %d values for %d points" %
                                 (pin, template, len(numbers), len(points)))
            found[base + (seen[base],)] = dict(zip(points, numbers))
    if not found:
        raise SystemExit("compare_views: %s has no tables" % path)
    return float(area.group(1)), found


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    old, new, top = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    old_lef = (old / f"{top}.lef").read_bytes()
    new_lef = (new / f"{top}.lef").read_bytes()
    print("lef %s" % ("identical" if old_lef == new_lef else "DIFFERENT"))
    for corner in sys.argv[4:]:
        old_area, old_tables = tables(old / f"{top}_{corner}.lib")
        new_area, new_tables = tables(new / f"{top}_{corner}.lib")
        if set(old_tables) != set(new_tables):
            print("%s tables DIFFERENT in their keys: %d against %d" % (corner, len(old_tables), len(new_tables)))
            continue
        worst = (0.0, None)
        changed = 0
        points = 0
        apart = 0
        for key, values in old_tables.items():
            other = new_tables[key]
            common = set(values) & set(other)
            # tables written on templates with no point in common are counted apart
            if not common:
                apart += 1
                continue
            points += len(common)
            difference = max(abs(values[p] - other[p]) for p in common)
            if difference > 0:
                changed += 1
            if difference > worst[0]:
                worst = (difference, key)
        print("%s area %.1f against %.1f; %d of %d tables differ at the %d index points that both give, "
              "by %.2f at most (%s); %d tables share no index point" % (
            corner, new_area, old_area, changed, len(old_tables), points, worst[0],
            "pin %s, related %s, %s, %s" % worst[1][:4] if worst[1] else "none", apart))


if __name__ == "__main__":
    main()
