#!/usr/bin/env python3
"""Bounds the nets that a metal-only fix may reroute, from the start DEF and the mapping."""
import argparse
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
ACCESS_LAYERS = {"M1", "M2"}
ROUTE_LAYERS = {"M2", "M3", "M4"}
MARGIN_UM = 1.0


def read_sizes():
    sizes = {}
    for name in CELL_LEFS:
        macro = None
        with open(os.path.join(PLATFORM, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def crosses(points, box):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs) <= box[2] and max(xs) >= box[0] and min(ys) <= box[3] and max(ys) >= box[1]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        sys.exit("metal_eco_bound: %s lacks UNITS, COMPONENTS or NETS" % path)
    scale = float(units.group(1))

    places = {}
    for entry in components.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not found:
            sys.exit("metal_eco_bound: unparsed component in %s: %s" % (path, entry[:80]))
        places[found.group(1)] = (int(found.group(2)) / scale, int(found.group(3)) / scale, entry.split()[2])

    pins = {}
    wires = {}
    for entry in nets.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit("metal_eco_bound: unparsed net in %s: %s" % (path, entry[:80]))
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        head = entry if routed < 0 else entry[:routed]
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        segments = []
        if routed >= 0:
            for part in re.split(r"\bNEW\b", entry[routed + len("+ ROUTED"):]):
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                points = []
                last = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                    px = last[0] if x == "*" else int(x) / scale
                    py = last[1] if y == "*" else int(y) / scale
                    last = (px, py)
                    points.append(last)
                if points:
                    segments.append((layer, points))
        wires[name] = segments
    return places, pins, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("mapping")
    args = parser.parse_args()
    places, pins, wires = read_def(args.start_def)

    connections = []
    for line in open(args.mapping):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            sys.exit("metal_eco_bound: unreadable mapping line: %s" % line.strip())
        connections.append(words)

    # the pins of every net after the fix
    pin_net = {}
    for name, members in pins.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = name
    touched = set()
    new = set()
    for instance, pin, net in connections:
        if instance not in places:
            sys.exit("metal_eco_bound: %s is not in %s" % (instance, args.start_def))
        old = pin_net.get((instance, pin))
        if old:
            touched.add(old)
        if net in pins:
            touched.add(net)
        else:
            new.add(net)
        pin_net[(instance, pin)] = net
    after = {}
    for (instance, pin), net in pin_net.items():
        after.setdefault(net, []).append(instance)

    # boxes of the nets to route, around their pins
    boxes = []
    for net in sorted(touched | new):
        xs = [places[instance][0] for instance in after.get(net, []) if instance in places]
        ys = [places[instance][1] for instance in after.get(net, []) if instance in places]
        if not xs:
            sys.exit("metal_eco_bound: net %s has no placed pin" % net)
        boxes.append((net, min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM))

    # Released wire on M1 or M2 over a cell whose pins change may have to
    # make way for the pin access; these nets make the bound. Released wire
    # on M2 to M4 in the boxes of the routed nets is only counted.
    sizes = read_sizes()
    changed_cells = []
    for instance in sorted({connection[0] for connection in connections}):
        x, y, master = places[instance]
        if master not in sizes:
            sys.exit("metal_eco_bound: no size for %s" % master)
        width, height = sizes[master]
        changed_cells.append((x, y, x + width, y + height))
    access = set()
    in_boxes = set()
    for name, segments in wires.items():
        if name in touched:
            continue
        for layer, points in segments:
            if layer in ACCESS_LAYERS and any(crosses(points, cell) for cell in changed_cells):
                access.add(name)
            if layer in ROUTE_LAYERS and any(crosses(points, box[1:]) for box in boxes):
                in_boxes.add(name)
    clocks_access = sorted(name for name in access if name.startswith("clknet"))
    clocks_in_boxes = sorted(name for name in in_boxes if name.startswith("clknet"))

    print("# generated by flow/metal_eco_bound.py from %s and %s" % (args.start_def, args.mapping))
    print("released_nets_touched %d" % len(touched))
    print("new_nets %d" % len(new))
    print("released_nets_over_changed_cells %d" % len(access))
    print("clock_nets_over_changed_cells %d" % len(clocks_access))
    print("released_nets_in_route_boxes %d" % len(in_boxes))
    print("clock_nets_in_route_boxes %d" % len(clocks_in_boxes))
    print("nets_rerouted_bound %d" % (len(touched) + len(new) + len(access)))
    for net, x0, y0, x1, y1 in boxes:
        print("box %s %.2f %.2f %.2f %.2f" % (net, x0, y0, x1, y1))
    for name in sorted(touched):
        print("touched %s" % name)
    for name in sorted(access):
        print("over_changed_cell %s" % name)


if __name__ == "__main__":
    main()
