"""Streams the routed DEF to GDS and merges the standard cells' layouts.

usage: gds.py DEF OUT.gds PLATFORM_DIR MACRO_LEF...

Macros without a GDS in the kit keep their LEF abstract (pins and
obstructions) and stand as black boxes.
"""

import sys

import klayout.db as db


def layer_map():
    names = ["M%d" % n for n in range(1, 10)]
    numbers = {"M%d" % n: n * 10 for n in range(2, 10)}
    numbers["M1"] = 19
    entries = ["BOUNDARY : 100/0", "DIEAREA : 235/0"]
    for name in names:
        entries += ["%s : %d/0" % (name, numbers[name]),
                    "%s.PIN : %d/251" % (name, numbers[name]),
                    "%s.LABEL : %d/2" % (name, numbers[name])]
    vias = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
    entries += ["%s : %d/0" % (name, number) for name, number in vias.items()]
    return db.LayerMap.from_string("\n".join(entries))


def main():
    def_file, out_file, platform = sys.argv[1:4]
    macro_lefs = sys.argv[4:]
    cell_gds = ["%s/gds/asap7sc7p5t_28_%s_220121a.gds" % (platform, vt) for vt in ("R", "L", "SL")]

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "BOUNDARY"
    config.lef_files = ["%s/lef/asap7_tech_1x_201209.lef" % platform] + \
        ["%s/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % (platform, vt) for vt in ("R", "L", "SL")] + macro_lefs
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # standard cells take their full layout from the kit's GDS
    replaced = 0
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)
            replaced += 1

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name.endswith(("_R", "_L", "_SL")) \
                and cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for %d cells, such as %s" % (len(missing), missing[0]))

    layout.write(out_file)
    print("gds: %s written, %d cell layouts merged" % (out_file, replaced))


if __name__ == "__main__":
    main()
