#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer and names the masks that differ."""
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap")
OTHER_NAMES = {"BOUNDARY", "TEXT", "SRAMDRC"}


def read_layer_map(path):
    if not os.path.isfile(path):
        sys.exit("mask_compare: no layer map at %s" % path)
    names = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            sys.exit("mask_compare: %s line %d is not 'name purpose layer datatype': %s" % (path, number, line.strip()))
        key = (int(words[2]), int(words[3]))
        if key in names and names[key] != (words[0], words[1]):
            sys.exit("mask_compare: %s gives %d/%d twice" % (path, *key))
        names[key] = (words[0], words[1])
    if not names:
        sys.exit("mask_compare: %s holds no layer" % path)
    return names


# a layer that is neither a metal or via level from M1 up nor a marker counts
# as base, so one that these rules do not foresee fails the comparison
def layer_class(name, purpose):
    if purpose == "label" or name in OTHER_NAMES:
        return "other"
    level = re.match(r"^[MV](\d+)$", name)
    if level and int(level.group(1)) >= 1:
        return "metal"
    return "base"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def texts(cell, index):
    found = {}
    if index is None:
        return found
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    for text in db.Texts(iterator).each():
        key = (text.string, text.x, text.y)
        found[key] = found.get(key, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layer-map", default=DEFAULT_MAP)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--base-expected", action="store_true",
                        help="a change of the base layers is intended, as between releases 1.0 and 1.1")
    args = parser.parse_args()

    names = read_layer_map(args.layer_map)

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit("mask_compare: %s has %d top cells" % (path, len(layout.top_cells())))
        layouts.append(layout)
    first, second = layouts
    top_first, top_second = first.top_cell(), second.top_cell()
    if top_first.name != top_second.name:
        sys.exit("mask_compare: the tops differ (%s and %s)" % (top_first.name, top_second.name))
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit("mask_compare: the database units differ (%g and %g)" % (first.dbu, second.dbu))

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    indexes = [{(info.layer, info.datatype): layout.layer(info) for info in layout.layer_infos()}
               for layout in layouts]

    # flat XOR of every layer in one tiled pass
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    results = {}
    empty = db.Region()
    script = []
    for number, key in enumerate(keys):
        for side, (top, index) in enumerate(zip((top_first, top_second), indexes)):
            if key in index:
                processor.input("in%d_%d" % (side, number), top.begin_shapes_rec(index[key]))
            else:
                processor.input("in%d_%d" % (side, number), empty)
        results[key] = db.Region()
        processor.output("out%d" % number, results[key])
        script.append("_output(out%d, in0_%d ^ in1_%d)" % (number, number, number))
    processor.queue(";".join(script))
    processor.execute("mask comparison")

    rows = []
    for key in keys:
        difference = results[key]
        difference.merge()
        name, purpose = names.get(key, ("%d/%d" % key, "drawing"))
        first_texts = texts(top_first, indexes[0].get(key))
        second_texts = texts(top_second, indexes[1].get(key))
        moved_texts = sum(abs(first_texts.get(text, 0) - second_texts.get(text, 0))
                          for text in set(first_texts) | set(second_texts))
        rows.append({
            "key": key,
            "name": name if purpose == "drawing" else "%s %s" % (name, purpose),
            "class": layer_class(name, purpose) if key in names else "unmapped",
            "area": difference.area() * first.dbu * first.dbu,
            "polygons": difference.count(),
            "texts": moved_texts,
        })

    lines = [
        "# generated by flow/mask_compare.py from %s (first) and %s (second)" % (args.first, args.second),
        "# md5 %s and %s, top %s, database unit %g um" % (md5(args.first), md5(args.second), top_first.name, first.dbu),
        "# flat geometry of the top cell with every cell placement resolved, XOR in %g um tiles on %d threads"
        % (args.tile, args.threads),
        "# layer names from %s" % args.layer_map,
        "%-8s %-14s %-8s %16s %10s %8s" % ("layer", "name", "class", "xor_area_um2", "polygons", "texts"),
    ]
    for row in rows:
        lines.append("%-8s %-14s %-8s %16.6f %10d %8d" % (
            "%d/%d" % row["key"], row["name"], row["class"], row["area"], row["polygons"], row["texts"]))

    # a label moves no mask, so text changes are listed apart
    changed = [row for row in rows if row["area"] > 0 or row["polygons"]]
    for group in ("base", "metal", "other", "unmapped"):
        members = [row["name"] for row in changed if row["class"] == group]
        lines.append("changed %-8s %d: %s" % (group, len(members), ", ".join(members) or "none"))
    labelled = [row["name"] for row in rows if row["texts"]]
    lines.append("labels changed on %d: %s" % (len(labelled), ", ".join(labelled) or "none"))

    base = [row["name"] for row in changed if row["class"] == "base"]
    metal = [row["name"] for row in changed if row["class"] == "metal"]
    unmapped = [row for row in rows if row["class"] == "unmapped"]
    if unmapped:
        status = "FAILED, %s not in the layer map" % ", ".join("%d/%d" % row["key"] for row in unmapped)
    elif base and not args.base_expected:
        status = "FAILED, base layers changed"
    elif base:
        status = "passed, base layers changed as expected"
    else:
        status = "passed, no base layer changed"
    lines.append("verdict: %s, masks changed: %s" % (status, ", ".join(base + metal) or "none"))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    if status.startswith("FAILED"):
        sys.exit(1)


if __name__ == "__main__":
    main()
