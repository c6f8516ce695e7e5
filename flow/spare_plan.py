#!/usr/bin/env python3
# spare clusters of a placed DEF, each spare cell on a free site
import argparse
import os
import re
import sys

import numpy

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeram7_256x34.lef",
              "fakeregfile_128x64.lef", "fakeram_256x64.lef"]

# one cluster: kind, master, count, input pins
CLUSTER = [
    ("flop", "SDFHx1_ASAP7_75t_SL", 2, ["D", "SE", "SI", "CLK"]),
    ("xor", "XOR2x1_ASAP7_75t_SL", 1, ["A", "B"]),
    ("ao22", "AO22x1_ASAP7_75t_SL", 1, ["A1", "A2", "B1", "B2"]),
    ("aoi21", "AOI21x1_ASAP7_75t_SL", 1, ["A1", "A2", "B"]),
    ("oai21", "OAI21x1_ASAP7_75t_SL", 1, ["A1", "A2", "B"]),
    ("nand2", "NAND2x1_ASAP7_75t_SL", 2, ["A", "B"]),
    ("nor2", "NOR2x1_ASAP7_75t_SL", 2, ["A", "B"]),
    ("buf", "BUFx2_ASAP7_75t_SL", 2, ["A"]),
    ("inv", "INVx2_ASAP7_75t_SL", 2, ["A"]),
    ("tiehi", "TIEHIx1_ASAP7_75t_SL", 1, []),
]
TIE_LOW = "TIELOx1_ASAP7_75t_SL"
TIE_FANOUT = 16
# 1% of release 1.0's 81,815 logic cells in clusters of 15, as release 1.1 has them
CLUSTERS = 55

# units by instance prefix; the fences hold their own units
UNITS = [
    ("u_req_ingress.", "req_ingress"),
    ("u_bank_map.", "bank_map"),
    ("u_tracker.", "tracker"),
    ("u_rob_data.", "rob_data"),
    ("u_local_results.", "local_results"),
    ("u_rsp_egress.", "rsp_egress"),
    ("u_link_tx.", "link_tx"),
    ("u_link_rx.", "link_rx"),
    ("g_tx_lane", "tx_lanes"),
    ("u_lane_tx_control.", "tx_lanes"),
    ("u_tx_write_pointer.", "tx_lanes"),
    ("g_rx_lane", "rx_lanes"),
]
FILL = re.compile(r"^(FILLER|DECAP)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEARCH_ROWS = 40
MACRO_CLEARANCE = 5.0
BUSY_LAYER = 3
# um of distance that one wire over one site is worth
WIRE_COST = 1.0
# um from the centre within which a cluster's cells are placed first
CLUSTER_REACH = 4.0
CLOCK_KEEPOUT = True

# The rules of the spare runs of runs/release_1_1.rst, each adding to the one
# before; S6 is the rule of release 1.1. Each gives the rows searched up and
# down, the macro clearance, the top layer whose wires count against a site,
# the cost of one such wire, the reach and whether clock wires are kept clear.
RULES = {
    "S1": (12, 0.0, 0, 0.0, None, False),
    "S2": (12, 0.0, 2, 2.0, None, False),
    "S3": (12, MACRO_CLEARANCE, 2, 2.0, None, False),
    "S4": (SEARCH_ROWS, MACRO_CLEARANCE, BUSY_LAYER, 2.0, None, False),
    "S5": (SEARCH_ROWS, MACRO_CLEARANCE, BUSY_LAYER, WIRE_COST, CLUSTER_REACH, False),
    "S6": (SEARCH_ROWS, MACRO_CLEARANCE, BUSY_LAYER, WIRE_COST, CLUSTER_REACH, CLOCK_KEEPOUT),
}


def read_sizes():
    sizes = {}
    for name in CELL_LEFS + MACRO_LEFS:
        macro = None
        with open(os.path.join(PLATFORM, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def kmeans(points, count, seed):
    rng = numpy.random.RandomState(seed)
    centers = [points[rng.randint(len(points))]]
    for _ in range(1, count):
        distance = numpy.min([((points - c) ** 2).sum(1) for c in centers], axis=0)
        centers.append(points[numpy.searchsorted(numpy.cumsum(distance), rng.rand() * distance.sum())])
    centers = numpy.array(centers, dtype=float)
    for _ in range(50):
        label = numpy.argmin(((points[:, None, :] - centers[None, :, :]) ** 2).sum(2), axis=1)
        moved = numpy.array([points[label == k].mean(0) if (label == k).any() else centers[k] for k in range(count)])
        if numpy.allclose(moved, centers):
            break
        centers = moved
    return centers


def nearest(points, targets, cell=4.0):
    # targets binned on a grid, each point searched ring by ring
    bins = {}
    for k, (x, y) in enumerate(targets):
        bins.setdefault((int(x // cell), int(y // cell)), []).append(k)
    index = numpy.empty(len(points), dtype=int)
    distance = numpy.empty(len(points))
    for n, (x, y) in enumerate(points):
        bx, by = int(x // cell), int(y // cell)
        found = []
        ring = 0
        while True:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) == ring:
                        found.extend(bins.get((i, j), []))
            # a point in this ring may still lose to one in the next
            if found and ring * cell >= min(numpy.hypot(*(targets[found] - (x, y)).T)):
                break
            ring += 1
        near = targets[found]
        squared = ((near - (x, y)) ** 2).sum(1)
        best = int(squared.argmin())
        index[n] = found[best]
        distance[n] = numpy.sqrt(squared[best])
    return index, distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--rules", choices=sorted(RULES), default="S6")
    parser.add_argument("--placed", action="store_true", help="a placed DEF without fill or wires")
    args = parser.parse_args()
    search_rows, macro_clearance, busy_layer, wire_cost, cluster_reach, clock_keepout = RULES[args.rules]

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = read_sizes()

    # rows, fences and blockages
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        name, site, x, y, orient, count, step = match.groups()
        rows.append([int(x), int(y), orient, int(count), int(step)])
    site_width = rows[0][4]
    row_height = round(sizes["INVx1_ASAP7_75t_R"][1] * dbu)
    fences = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for line in block.group(1).strip().splitlines():
        name = line.split()[1]
        fences[name] = [tuple(map(int, box)) for box in re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)]
    blockages = []
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for box in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block.group(1)):
            blockages.append(tuple(map(int, box)))
    groups = {}
    block = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";"):
            words = entry.split()
            if len(words) > 1:
                for member in words[2:]:
                    if member.startswith("+"):
                        break
                    groups[member.replace("\\", "")] = words[1]

    # cells
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    logic = []
    fill = []
    solid = []
    macros = []
    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        x, y = int(x), int(y)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if FILL.match(master):
            fill.append((name, box))
            continue
        solid.append(box)
        if master.startswith("fake"):
            macros.append(box)
        if not NOT_LOGIC.match(master) and not master.startswith("fake"):
            logic.append((name, master, (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))

    # the released wires on M1 to M3, shape by shape
    shapes = []
    net_names = []
    nets = text[text.index("\nNETS "):]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
        number = len(net_names)
        net_names.append(match.group(1))
        for line in match.group(2).splitlines():
            found = re.search(r"(M1|M2|M3) \( (\d+) (\d+) \) (.*)", line)
            if not found:
                continue
            layer, x, y, rest = found.groups()
            layer = int(layer[1])
            x, y = int(x), int(y)
            end = re.match(r"\( (\S+) (\S+) \)", rest)
            rect = re.match(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
            if end:
                x1 = x if end.group(1) == "*" else int(end.group(1))
                y1 = y if end.group(2) == "*" else int(end.group(2))
                shapes.append((number, min(x, x1), min(y, y1), max(x, x1), max(y, y1), layer))
            elif rect:
                dx0, dy0, dx1, dy1 = map(int, rect.groups())
                shapes.append((number, x + dx0, y + dy0, x + dx1, y + dy1, layer))
            else:
                shapes.append((number, x, y, x, y, layer))
    shapes = numpy.array(shapes, dtype=int).reshape(-1, 6)
    if not logic or not args.placed and (not fill or not len(shapes)):
        sys.exit("spare_plan: no logic cells, fill cells or routed wires in %s" % args.def_file)

    # Each logic cell belongs to the unit of its name, or of its fence, or
    # else of the nearest named cell, because synthesis renamed most gates.
    points = numpy.array([(x, y) for _, _, x, y in logic])
    unit = [unit_of(name) or {"link_tx": "link_tx", "link_rx": "link_rx"}.get(groups.get(name))
            for name, _, _, _ in logic]
    named = numpy.array([u is not None for u in unit])
    index, _ = nearest(points[~named], points[named])
    named_units = [u for u in unit if u is not None]
    unnamed = numpy.flatnonzero(~named)
    for position, k in zip(unnamed, index):
        unit[position] = named_units[k]
    unit = numpy.array(unit)
    unit_names = [u for _, u in UNITS if u in set(unit)]
    unit_names = list(dict.fromkeys(unit_names))

    # clusters in proportion to each unit's logic, one at least
    total = CLUSTERS
    shares = {u: (unit == u).sum() * total / len(logic) for u in unit_names}
    counts = {u: max(1, int(shares[u])) for u in unit_names}
    for u in sorted(unit_names, key=lambda u: shares[u] - int(shares[u]), reverse=True):
        if sum(counts.values()) >= total:
            break
        counts[u] += 1
    centers = []
    for number, u in enumerate(unit_names):
        for center in kmeans(points[unit == u], counts[u], number + 1):
            centers.append((u, center))

    # free sites: row by row, every site that no cell but fill covers
    row_y = sorted(set(r[1] for r in rows))
    row_index = {y: k for k, y in enumerate(row_y)}
    x_min = min(r[0] for r in rows)
    row_sites = (max(r[0] + r[3] * r[4] for r in rows) - x_min) // site_width
    free = numpy.zeros((len(row_y), row_sites), dtype=bool)
    orient_of = {}
    for x, y, orient, count, step in rows:
        start = (x - x_min) // site_width
        free[row_index[y], start:start + count] = True
        orient_of[row_y.index(y)] = orient

    def mark(box, value, grid, whole=False):
        x0, y0, x1, y1 = box
        for k, y in enumerate(row_y):
            if (y >= y0 and y + row_height <= y1) if whole else (y < y1 and y + row_height > y0):
                s0 = max(0, (x0 - x_min) // site_width)
                s1 = min(row_sites, -(-(x1 - x_min) // site_width))
                if whole:
                    s0 = max(0, -(-(x0 - x_min) // site_width))
                    s1 = min(row_sites, (x1 - x_min) // site_width)
                if s1 > s0:
                    grid[k, s0:s1] = value

    for box in solid + blockages:
        mark(box, False, free)

    # The wires of the macro pins fill the rows in front of the macros, and
    # the router moved dozens of them for a cluster placed there.
    clearance = round(macro_clearance * dbu)
    for x0, y0, x1, y1 in macros if clearance else []:
        mark((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance), False, free)
    inside = {}
    for name, boxes in fences.items():
        grid = numpy.zeros_like(free)
        for box in boxes:
            mark(box, True, grid, True)
        inside[name] = grid
    outside = numpy.ones_like(free)
    for boxes in fences.values():
        for box in boxes:
            mark(box, False, outside)

    # Wires over a free place would have to move for the spare's pins, so
    # each shape on the first two metals counts against the sites under it.
    low = shapes[shapes[:, 5] <= busy_layer]
    busy = numpy.zeros((len(row_y), row_sites + 1))
    rows_of = numpy.clip(((low[:, 2] - row_y[0]) // row_height).astype(int), 0, len(row_y) - 1)
    rows_to = numpy.clip(((low[:, 4] - row_y[0]) // row_height).astype(int), 0, len(row_y) - 1)
    first = numpy.clip((low[:, 1] - x_min) // site_width, 0, row_sites - 1).astype(int)
    last = numpy.clip((low[:, 3] - x_min) // site_width, 0, row_sites - 1).astype(int)
    for k0, k1, s0, s1 in zip(rows_of, rows_to, first, last):
        busy[k0:k1 + 1, s0] += 1
        busy[k0:k1 + 1, s1 + 1] -= 1
    busy = numpy.cumsum(busy, axis=1)[:, :row_sites]

    # The clock trees' wires down to their pins are kept clear altogether,
    # because a moved clock wire moves its sinks' arrival.
    clock_nets = numpy.array([name.startswith("clknet") for name in net_names])
    for _, x0, y0, x1, y1, _ in shapes[clock_nets[shapes[:, 0]]] if clock_keepout else []:
        mark((x0 - site_width, y0, x1 + site_width, y1), False, free)

    # each cell of a cluster at the free place nearest its centre
    fill_boxes = numpy.array([box for _, box in fill], dtype=int).reshape(-1, 4)
    placed = []
    removed = set()
    plan = []
    for number, (u, center) in enumerate(centers):
        cx, cy = center * dbu
        fence = None
        for name, boxes in fences.items():
            if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in boxes):
                fence = name
        allowed = free & (inside[fence] if fence else outside)
        cluster = "spare_%02d" % number
        def place(name, master, cx, cy, only_row=None, reach=None):
            width = round(sizes[master][0] * dbu) // site_width
            best = None
            center_row = int(numpy.argmin([abs(y + row_height / 2 - cy) for y in row_y]))
            search = [only_row] if only_row is not None else \
                range(max(0, center_row - search_rows), min(len(row_y), center_row + search_rows + 1))
            # A centre over a macro can leave no free site within the rows
            # searched, so every row is searched then.
            wider = range(len(row_y)) if only_row is None and reach is None else []
            for k in list(search) + [None] + list(wider):
                if k is None:
                    if best is not None:
                        break
                    continue
                run = numpy.concatenate(([0], numpy.cumsum(allowed[k])))
                starts = numpy.flatnonzero(run[width:] - run[:-width] == width)
                if not len(starts):
                    continue
                wires = numpy.concatenate(([0], numpy.cumsum(busy[k])))
                x = x_min + starts * site_width + width * site_width / 2
                cost = (numpy.abs(x - cx) + abs(row_y[k] + row_height / 2 - cy)) / dbu + \
                    wire_cost * (wires[starts + width] - wires[starts])
                if reach is not None:
                    cost[numpy.maximum(numpy.abs(x - cx), abs(row_y[k] + row_height / 2 - cy)) > reach] = numpy.inf
                if not numpy.isfinite(cost).any():
                    continue
                j = int(cost.argmin())
                if best is None or cost[j] < best[0]:
                    best = (cost[j], k, int(starts[j]))
            if best is None:
                return None
            _, k, start = best
            allowed[k, start:start + width] = False
            free[k, start:start + width] = False
            x0 = x_min + start * site_width
            y0 = row_y[k]
            box = (x0, y0, x0 + width * site_width, y0 + row_height)
            hit = numpy.flatnonzero((fill_boxes[:, 0] < box[2]) & (fill_boxes[:, 2] > box[0]) &
                                    (fill_boxes[:, 1] < box[3]) & (fill_boxes[:, 3] > box[1]))
            removed.update(fill[h][0] for h in hit)
            return (name, master, x0, y0, orient_of[k], fence or ""), k

        # the spares, then a tie cell amid every 16 of their inputs
        positions = []
        by_row = {}
        for kind, master, count, pins in CLUSTER:
            for number in range(count):
                name = "%s_%s_%d" % (cluster, kind, number)
                found = (cluster_reach and place(name, master, cx, cy, reach=cluster_reach * dbu)) or place(name, master, cx, cy)
                if found is None:
                    sys.exit("spare_plan: no free place for %s near %.1f %.1f" % (name, cx / dbu, cy / dbu))
                positions.append(found[0])
                by_row.setdefault(found[1], []).extend((name, pin, found[0][2], found[0][3]) for pin in pins)
        wired = []
        loads = sorted((load for row in by_row.values() for load in row), key=lambda load: (load[3], load[2]))
        for ties, first in enumerate(range(0, len(loads), TIE_FANOUT)):
            group = loads[first:first + TIE_FANOUT]
            name = "%s_tielo_%d" % (cluster, ties)
            tie_x = numpy.mean([load[2] for load in group])
            tie_y = numpy.mean([load[3] for load in group])
            found = (cluster_reach and place(name, TIE_LOW, tie_x, tie_y, reach=cluster_reach * dbu)) or \
                place(name, TIE_LOW, tie_x, tie_y)
            if found is None:
                sys.exit("spare_plan: no free place for %s" % name)
            positions.append(found[0])
            wired.extend((load, pin, "%s_low_%d" % (cluster, ties)) for load, pin, _, _ in group)
        cells = positions
        placed.extend(positions)
        xs = [p[2] / dbu for p in positions]
        ys = [p[3] / dbu for p in positions]
        plan.append((cluster, u, fence or "-", cx / dbu, cy / dbu, len(cells), wired,
                     max(xs) - min(xs), max(ys) - min(ys)))

    # the distance from every logic cell to its nearest cluster
    cluster_centers = numpy.array([[numpy.mean([p[2] for p in placed if p[0].startswith(c[0] + "_")]) / dbu,
                                    numpy.mean([p[3] for p in placed if p[0].startswith(c[0] + "_")]) / dbu]
                                   for c in plan])
    _, distance = nearest(points, cluster_centers)
    worst = int(distance.argmax())

    # released nets with wire on the first three metals over a spare cell,
    # whose tracks the spare's pins and tie wires may need
    under = set()
    under_low = set()
    for name, master, x0, y0, orient, fence in placed:
        x1 = x0 + round(sizes[master][0] * dbu)
        y1 = y0 + row_height
        hit = (shapes[:, 1] < x1) & (shapes[:, 3] > x0) & (shapes[:, 2] < y1) & (shapes[:, 4] > y0)
        under.update(shapes[hit, 0].tolist())
        under_low.update(shapes[hit & (shapes[:, 5] <= 2), 0].tolist())

    os.makedirs(args.out_dir, exist_ok=True)
    area = sum(sizes[m][0] * sizes[m][1] for _, m, _, _, _, _ in placed)
    with open(os.path.join(args.out_dir, "plan.txt"), "w") as out:
        out.write("# generated by flow/spare_plan.py from %s\n" % args.def_file)
        out.write("rules %s\n" % args.rules)
        out.write("logic_cells %d\n" % len(logic))
        out.write("clusters %d\n" % len(plan))
        out.write("spare_cells %d\n" % sum(1 for p in placed if "_tielo_" not in p[0]))
        out.write("tie_cells %d\n" % sum(1 for p in placed if "_tielo_" in p[0]))
        out.write("spare_area_um2 %.2f\n" % area)
        out.write("fill_removed %d\n" % len(removed))
        out.write("tie_nets %d\n" % len(set(net for c in plan for _, _, net in c[6])))
        out.write("nets_over_spares %d\n" % len(under))
        out.write("nets_over_spares_m1_m2 %d\n" % len(under_low))
        out.write("farthest_logic_um %.1f %s\n" % (distance[worst], logic[worst][0]))
        out.write("mean_distance_um %.1f\n" % distance.mean())
        out.write("distance_99_percent_um %.1f\n" % numpy.percentile(distance, 99))
        out.write("cluster_span_um mean %.1f x %.1f largest %.1f x %.1f\n" % (
            numpy.mean([c[7] for c in plan]), numpy.mean([c[8] for c in plan]),
            max(c[7] for c in plan), max(c[8] for c in plan)))
        for u in unit_names:
            out.write("unit %s logic %d share %.2f clusters %d\n" % (u, (unit == u).sum(), shares[u], counts[u]))
        for cluster, u, fence, x, y, cells, wired, width, height in plan:
            out.write("cluster %s unit %s fence %s centre %.2f %.2f cells %d span %.2f %.2f\n" %
                      (cluster, u, fence, x, y, cells, width, height))
        for name, master, x, y, orient, fence in placed:
            out.write("cell %s %s %d %d %s\n" % (name, master, x, y, orient))
        for cluster in plan:
            for name, pin, net in cluster[6]:
                out.write("tie %s %s %s\n" % (name, pin, net))
    with open(os.path.join(args.out_dir, "places.tcl"), "w") as out:
        out.write("# generated by flow/spare_plan.py from %s\n" % args.def_file)
        out.write("set spare_fill_removed {\n%s\n}\n" % "\n".join(sorted(removed)))
        out.write("set spare_cells {\n%s\n}\n" % "\n".join(
            "{%s %s %d %d %s}" % (name, master, x, y, orient) for name, master, x, y, orient, _ in placed))
        out.write("set spare_ties {\n%s\n}\n" % "\n".join(
            "{%s %s %s}" % (name, pin, net) for c in plan for name, pin, net in c[6]))
    print("spare plan: %d clusters, %d spare and %d tie cells, %.1f um2, %d fill cells out, %d released nets over spares, "
          "farthest logic cell %.1f um" % (len(plan), sum(1 for p in placed if "_tielo_" not in p[0]),
                                           sum(1 for p in placed if "_tielo_" in p[0]), area, len(removed), len(under),
                                           distance[worst]))


if __name__ == "__main__":
    main()
