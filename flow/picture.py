#!/usr/bin/env python3
"""Draws a placed or clocked DEF as a small PNG: cells by unit, macros grey, fences outlined."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef",
        "fakeram7_256x34.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef"]

# unit by instance prefix; gates that synthesis renamed fall to the last row
UNITS = [
    ("u_req_ingress.", "ingress", 0x1f77b4),
    ("u_bank_map.", "bank map", 0x17becf),
    ("u_tracker.", "tracker", 0xd62728),
    ("u_rob_data.", "response data", 0xff7f0e),
    ("u_local_results.", "response data", 0xff7f0e),
    ("u_rsp_egress.", "egress", 0x8c564b),
    ("u_link_tx.", "link transmit", 0x2ca02c),
    ("u_link_rx.", "link receive", 0x9467bd),
    ("g_tx_lane", "transmit lanes", 0xbcbd22),
    ("u_lane_tx_control.", "transmit lanes", 0xbcbd22),
    ("u_tx_write_pointer.", "transmit lanes", 0xbcbd22),
    ("g_rx_lane", "receive lanes", 0xe377c2),
    ("clk", "clock tree", 0x000000),
    ("", "other", 0xc8c8c8),
]
MACRO_COLOR = 0x7f7f7f
SPARE_COLOR = 0x7fff00
USED_COLOR = 0x000000
REGION_COLOR = 0x202020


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--used", help="mapping of a metal fix, whose spares are drawn apart")
    args = parser.parse_args()
    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if words and words[0].startswith("spare_"):
                used.add(words[0])

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    sizes = read_sizes()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colors = {}
    layer_of = {}
    for prefix, unit, color in UNITS:
        if unit not in layer_of:
            layer_of[unit] = layout.layer(len(layer_of) + 1, 0)
            colors[layer_of[unit]] = color
    macro_layer = layout.layer(100, 0)
    region_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    spare_layer = layout.layer(103, 0)
    used_layer = layout.layer(104, 0)
    clusters = {}

    def box(x, y, width, height):
        return db.DBox(x, y, x + width, y + height)

    top.shapes(outline_layer).insert(db.DBox(*die))
    pattern = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for entry in components.split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box(x, y, width, height))
            continue
        name = name.replace("\\", "")
        cluster = re.match(r"spare_\d+_", name)
        if name in used:
            top.shapes(used_layer).insert(box(x, y, width, height).enlarged(2.0, 2.0))
            ring = db.Region(db.Box(box(x, y, width, height).enlarged(6.0, 6.0).to_itype(0.001)))
            ring -= db.Region(db.Box(box(x, y, width, height).enlarged(4.5, 4.5).to_itype(0.001)))
            for polygon in ring.each():
                top.shapes(used_layer).insert(polygon)
            continue
        if cluster:
            clusters.setdefault(cluster.group(0), []).append(box(x, y, width, height))
            continue
        for prefix, unit, color in UNITS:
            if name.startswith(prefix):
                top.shapes(layer_of[unit]).insert(box(x, y, width, height))
                break
    if regions:
        for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
            top.shapes(region_layer).insert(db.DBox(int(x0) / units, int(y0) / units,
                                                    int(x1) / units, int(y1) / units))

    # spare cells drawn larger than they are, so that a cluster shows
    for cells in clusters.values():
        for cell in cells:
            top.shapes(spare_layer).insert(cell.enlarged(0.8, 0.8))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    def show(layer, color, fill):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0 if fill else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    show(macro_layer, MACRO_COLOR, True)
    for layer, color in colors.items():
        show(layer, color, True)
    show(region_layer, REGION_COLOR, False)
    show(outline_layer, REGION_COLOR, False)
    if clusters:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(spare_layer).layer}/0@1"
        node.frame_color = SPARE_COLOR
        node.fill_color = SPARE_COLOR
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    if used:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(used_layer).layer}/0@1"
        node.frame_color = USED_COLOR
        node.fill_color = USED_COLOR
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(1.0, 1.0))
    height = round(args.width * (die[3] - die[1] + 2) / (die[2] - die[0] + 2))
    view.save_image(args.png_file, args.width, height)
    print(f"picture: {args.png_file} {args.width} x {height}")


if __name__ == "__main__":
    main()
