#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef",
        "fakeram7_256x34.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef"]
MACRO_ORDER = ["fakeram_256x128", "fakeram_256x128", "fakeram7_256x32", "fakeram7_256x34",
               "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_128x64"] + ["fakeram_256x64"] * 8
CHAIN_CLOCKS = ["core_clk"] * 10 + ["link_clk"] * 2 + ["rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
TAP = "TAPCELL_ASAP7_75t_R"


def read_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(PLATFORM, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"set\s+(\w+)\s+(\S.*)$", line.strip())
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|REGIONS|SPECIALNETS) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        part = sections(text)
        self.components = {}
        for entry in part["COMPONENTS"].split(";"):
            found = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            elif entry.strip().startswith("-"):
                self.components[unescape(entry.split()[1])] = (entry.split()[2], None, None, None, "UNPLACED")
        self.pins = {}
        for entry in part["PINS"].split(";"):
            name = re.search(r"- (\S+)", entry)
            if not name:
                continue
            if "+ SPECIAL" in entry:
                continue
            layer = re.search(r"LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[unescape(name.group(1))] = (
                layer.group(1) if layer else None,
                int(place.group(1)) / self.units if place else None,
                int(place.group(2)) / self.units if place else None)
        self.blockages = [[int(v) / self.units for v in box] for box in
                          re.findall(r"PLACEMENT (?:\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     part.get("BLOCKAGES", ""))]
        self.regions = {}
        self.region_boxes = {}
        for entry in part.get("REGIONS", "").split(";"):
            name = re.search(r"- (\S+)", entry)
            if not name:
                continue
            boxes = [[int(v) / self.units for v in box]
                     for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
            self.region_boxes[name.group(1)] = boxes
            self.regions[name.group(1)] = boxes[0]
        self.nets = {}
        self.net_of = {}
        for entry in part["NETS"].split(";\n"):
            name = re.search(r"- (\S+)", entry)
            if not name:
                continue
            net = unescape(name.group(1))
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
            self.nets[net] = members
            for member in members:
                self.net_of[member] = net
        self.special_layers = set(re.findall(r"\+ ROUTED (M\d)|NEW (M\d)", part.get("SPECIALNETS", "")))
        self.special_layers = {layer for pair in self.special_layers for layer in pair if layer}


def core_box(design, settings):
    margin = float(settings["core_margin"])
    return [design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin]


def check_start(design, sizes, settings):
    """The outline on the database that placement starts from: standard cells
    (scan flops in, tap cells out) and macros over the core."""
    failures = []
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = tap_area = 0.0
    for name, (master, x, y, orient, status) in design.components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
        elif master == TAP:
            tap_area += width * height
        else:
            cell_area += width * height
    if cell_area == 0.0 or macro_area == 0.0:
        failures.append("no cells or no macros in the layout")
        return failures
    target = float(settings["core_utilization"])
    utilization = (cell_area + macro_area) / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"start of placement: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
          f"({core_area:.0f} um2), die {(design.die[2] - design.die[0]) * (design.die[3] - design.die[1]):.0f} um2, "
          f"aspect {aspect:.3f}, utilization {100 * utilization:.2f}% (cells {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2; with taps {100 * (utilization + tap_area / core_area):.2f}%)")
    if abs(utilization - target) > 0.005:
        failures.append(f"starting utilization {100 * utilization:.2f}% is not within half a point of "
                        f"{100 * target:.0f}%")
    if abs(aspect - float(settings["core_aspect"])) > 0.1:
        failures.append(f"aspect {aspect:.3f} is not within 0.1 of {settings['core_aspect']}")
    return failures


def check(design, sizes, settings, order, routed=False, spares=None):
    failures = []

    def fail(message):
        failures.append(message)

    # utilization of the core
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for name, (master, x, y, orient, status) in design.components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
        if status == "UNPLACED":
            fail(f"{name} is not placed")
    utilization = (cell_area + macro_area) / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, aspect {aspect:.2f}, "
          f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if abs(aspect - float(settings["core_aspect"])) > 0.1:
        fail(f"aspect {aspect:.3f} is not within 0.1 of {settings['core_aspect']}")
    if utilization > 0.80:
        fail(f"placed utilization {100 * utilization:.1f}% is over 80%")

    # share of super-low-Vt cells among the logic cells
    flavours = {"R": 0, "L": 0, "SL": 0}
    for name, (master, x, y, orient, status) in design.components.items():
        if master.startswith(("fake", "FILLER", "DECAP", "TAPCELL")):
            continue
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in flavours:
            fail(f"{name} has a cell of no known flavour ({master})")
            continue
        flavours[flavour] += 1
    total = sum(flavours.values())
    slvt = flavours["SL"] / total if total else 1.0
    print(f"cells {total}: RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']} ({100 * slvt:.1f}%)")
    if slvt > 0.35:
        fail(f"SLVT share {100 * slvt:.1f}% is over 35%")

    # macros: along the north edge, west to east in the planned order, never rotated
    macros = sorted(((x, name, master, y, orient) for name, (master, x, y, orient, status)
                     in design.components.items() if master.startswith("fake")))
    if [m[2] for m in macros] != MACRO_ORDER:
        fail(f"macros west to east are {[m[2] for m in macros]}")
    for x, name, master, y, orient in macros:
        width, height = sizes[master]
        if orient not in ("N", "FN", "FS"):
            fail(f"macro {name} is turned ({orient})")
        # a macro sits on the M4 track grid, at most one track pitch below the edge
        if not -0.001 <= core[3] - (y + height) <= 0.049:
            fail(f"macro {name} does not meet the north edge of the core")
        if x < core[0] - 0.001 or x + width > core[2] + 0.001:
            fail(f"macro {name} leaves the core")
    pin_side = {"N": "west", "FS": "west", "FN": "east"}
    for index, (x, name, master, y, orient) in enumerate(macros):
        width = sizes[master][0]
        if pin_side.get(orient) == "east":
            neighbours = [m for m in macros if m[0] > x]
            gap = (neighbours[0][0] - x - width) if neighbours else core[2] - x - width
        else:
            neighbours = [m for m in macros if m[0] < x]
            gap = (x - neighbours[-1][0] - sizes[neighbours[-1][2]][0]) if neighbours else x - core[0]
        if gap < 2.0:
            fail(f"the pins of macro {name} face a gap of {gap:.2f} um")

    # keep-outs: no cell under a placement blockage; the taps stay in the
    # macro channels, where the rows would otherwise have none
    for name, (master, x, y, orient, status) in design.components.items():
        if master.startswith("fake") or master == TAP or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for box in design.blockages:
            if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                fail(f"{name} ({master}) stands under the placement blockage {box}")
                break
    if not design.blockages:
        fail("the macro channels have no placement blockages")

    # lane strip
    depth = float(settings["lane_strip_depth"])
    if not 60 <= depth <= 65:
        fail(f"the lane strip is {depth} um deep, not 60 to 65")
    strip = design.regions.get("lane_strip")
    if strip is None:
        fail("no lane strip region")
    else:
        if abs(strip[1] - core[1]) > 0.01 or abs(strip[3] - strip[1] - depth) > 0.01:
            fail(f"the lane strip {strip} does not stand {depth} um deep on the south edge")

    # lane cells in the strip, and the link engines beside it, below the macros
    def macro_floor(x0, x1):
        return min((y for name, (master, x, y, orient, status) in design.components.items()
                    if master.startswith("fake") and x < x1 and x + sizes[master][0] > x0), default=core[3])

    beside = {"u_link_tx.": ("link_tx", "west"), "u_link_rx.": ("link_rx", "east")}
    for prefix, (region, side) in beside.items():
        box = design.regions.get(region)
        if box is None:
            fail(f"no {region} region")
            continue
        if strip is not None:
            edge = box[2] if side == "west" else box[0]
            if abs(edge - (strip[0] if side == "west" else strip[2])) > 0.01:
                fail(f"the {region} region {box} does not abut the {side} edge of the lane strip")
        if box[3] > macro_floor(box[0], box[2]) + 0.01 - float(settings["macro_halo"]):
            fail(f"the {region} region {box} reaches into the macros' halo")
    homes = [(("g_tx_lane", "g_rx_lane", "u_lane_tx_control.", "u_tx_write_pointer."), strip, "the lane strip")]
    homes += [((prefix,), design.regions.get(region), region) for prefix, (region, side) in beside.items()]

    # the tracker and the response side in their homes, the response side
    # under its data macros
    # these two guide placement only, and the clock tree stage lifts them
    for region, prefixes in (("tracker", ("u_tracker.",)), ("response_side", ("u_rob_data.", "u_local_results."))):
        if region not in design.regions:
            if not routed:
                fail(f"no {region} region")
            continue
        homes.append((prefixes, design.regions[region], region))
    if "response_side" in design.regions:
        box = design.regions["response_side"]
        if box[3] < macro_floor(box[0], box[2]) - float(settings["macro_halo"]) - 0.3:
            fail(f"the response_side region {box} does not reach up to its data macros")
    for prefixes, box, where in homes:
        if box is None:
            continue
        boxes = design.region_boxes.get(where, [box])
        outside = []
        for name, (master, x, y, orient, status) in design.components.items():
            # tie cells stand at the macro pins that they hold
            if name.startswith(prefixes) and x is not None and master in sizes and \
                    not master.startswith(("fake", "TIE")):
                width, height = sizes[master]
                if not any(b[0] - 1e-3 <= x and x + width <= b[2] + 1e-3 and
                           b[1] - 1e-3 <= y and y + height <= b[3] + 1e-3 for b in boxes):
                    outside.append(name)
        if outside:
            fail(f"{len(outside)} cells, such as {outside[0]}, lie outside {where}")

    # pins: the south edge, in the spine's order, on the pin layers
    layers = settings["pin_layers"].strip("{}").split()
    if set(order) != set(design.pins) or len(order) != len(design.pins):
        fail(f"the ports ({len(design.pins)}) and pin_order.txt ({len(order)}) differ")
    previous = None
    for name in order:
        layer, x, y = design.pins.get(name, (None, None, None))
        if x is None:
            fail(f"pin {name} is not placed")
            continue
        if layer not in layers:
            fail(f"pin {name} is on {layer}")
        if y > design.die[1] + 0.5:
            fail(f"pin {name} is not on the south edge (y {y})")
        if previous is not None and x <= previous[1]:
            fail(f"pin {name} at {x} is not east of {previous[0]} at {previous[1]}")
        previous = (name, x)

    # routing layers: signals to M7, power on M8 and M9
    if settings["signal_layers"].split("-")[-1] not in ("M5", "M6", "M7"):
        fail(f"signal layers {settings['signal_layers']} reach above M7")
    if not {"M8", "M9"} <= design.special_layers:
        fail(f"the power grid has no mesh on M8 and M9 ({sorted(design.special_layers)})")

    # scan chains, with spare flops off them until a metal fix uses them
    flops = {name for name, (master, *rest) in design.components.items() if master.startswith("SDF")}
    if spares:
        spare_flops = {name for name in flops if name.startswith(spares)}
        for name in sorted(spare_flops):
            for pin in ("D", "SE", "SI", "CLK"):
                holders = [inst for inst, other in design.nets.get(design.net_of.get((name, pin)), [])
                           if design.components.get(inst, ("",))[0].startswith("TIELO")]
                if not holders:
                    fail(f"spare flop {name} has {pin} held by no tie cell")
        flops -= spare_flops
        print(f"spare flops: {len(spare_flops)}, off the chains")
    unscanned = [name for name, (master, *rest) in design.components.items() if master.startswith("DFF")]
    if unscanned:
        fail(f"{len(unscanned)} flops are no scan flops, such as {unscanned[0]}")
    root_cache = {}

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                continue
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
                return inst, pin
        return None

    def clock_root(net):
        seen = 0
        while net not in root_cache and seen < 64:
            members = design.nets.get(net, [])
            ports = [pin for inst, pin in members if inst == "PIN"]
            if ports and driver(net) is None:
                root_cache[net] = ports[0]
                break
            source = driver(net)
            if source is None:
                root_cache[net] = None
                break
            inst, pin = source
            master = design.components[inst][0]
            if master.startswith("ICG"):
                net = design.net_of.get((inst, "CLK"))
            elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = design.net_of.get((inst, "A"))
            else:
                root_cache[net] = None
                break
            seen += 1
        return root_cache.get(net)

    def reached(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found = []
        stack = [net]
        while stack:
            net = stack.pop()
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and design.components[inst][0].startswith(("BUF", "INV", "HB", "CKINV")):
                    output = design.net_of.get((inst, "Y"))
                    if output and output != net:
                        stack.append(output)
        return found

    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ends = []
        while net is not None:
            targets = [(inst, pin) for inst, pin in reached(net) if not (inst == "PIN" and pin.startswith("scan_in"))]
            loads = [target for target in targets if target[1] == "SI"]
            ends = [pin for inst, pin in targets if inst == "PIN"]
            if len(loads) != 1:
                break
            inst = loads[0][0]
            if inst in chained:
                fail(f"chain {chain} loops at {inst}")
                break
            members.append(inst)
            chained.add(inst)
            net = design.net_of.get((inst, "QN"))
        if not members:
            fail(f"chain {chain} has no flops")
            continue
        scan_ends = [pin for pin in ends if pin.startswith("scan_out")]
        if scan_ends != [f"scan_out[{chain}]"]:
            fail(f"chain {chain} ends at {scan_ends or 'no scan port'}, not at scan_out[{chain}]")
        if re.search(r"\.meta(\[\d+\])?\$", members[-1]):
            fail(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        roots = {clock_root(design.net_of.get((inst, "CLK"))) for inst in members}
        if roots != {clock}:
            fail(f"chain {chain} runs on {sorted(str(r) for r in roots)}, not {clock}")
        print(f"chain {chain:2d} on {clock}: {len(members)} flops")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    scan_enable = design.net_of.get(("PIN", "scan_en"))
    enabled = set()
    stack = [(scan_enable, 0)]
    while stack:
        net, inverted = stack.pop()
        for inst, pin in design.nets.get(net, []):
            if pin == "SE" and not inverted:
                enabled.add(inst)
            elif inst != "PIN" and pin == "A" and design.components[inst][0].startswith(("BUF", "HB", "INV", "CKINV")):
                flip = design.components[inst][0].startswith(("INV", "CKINV"))
                stack.append((design.net_of.get((inst, "Y")), inverted ^ flip))
    if flops - enabled:
        fail(f"{len(flops - enabled)} scan flops have no scan enable")
    fanout = max((sum(1 for inst, pin in members if inst != "PIN" and pin == "SE")
                  for net, members in design.nets.items() if net == scan_enable), default=0)
    if fanout > int(settings["max_fanout"]):
        fail(f"scan_en drives {fanout} scan enables without a buffer tree")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--order", default="flow/pin_order.txt")
    parser.add_argument("--routed", action="store_true", help="a layout after the clock tree, without the guide regions")
    parser.add_argument("--start", action="store_true", help="the floorplan's layout, before placement: outline only")
    parser.add_argument("--spares", metavar="PREFIX", help="scan flops named PREFIX* are spares with tied inputs")
    args = parser.parse_args()
    order = [line.strip() for line in open(args.order) if line.strip() and not line.startswith("#")]
    if args.start:
        failures = check_start(Design(args.def_file), read_sizes(), read_settings(args.settings))
    else:
        failures = check(Design(args.def_file), read_sizes(), read_settings(args.settings), order, args.routed,
                         args.spares)
    for failure in failures[:50]:
        print("FAIL", failure)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
