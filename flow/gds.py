"""Streams the routed tdmd DEF to GDS with the real layouts of the standard cells and the SRAMs.

Run with a Python that has the klayout module: python flow/gds.py ROUTED.def OUT.gds (a picture goes beside it)
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# the SRAM master of the design that make builds
SRAM = os.environ.get("SRAM_MASTER", "RM_IHPSG13_1P_512x32_c2_bm_bist")


def kit_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", SRAM + ".lef"),
    ]
    layouts = [
        os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(kit, "sg13g2_sram", "gds", SRAM + ".gds"),
    ]
    layer_map = os.path.join(platform, "sg13g2.map")
    missing = [path for path in lefs + layouts + [layer_map] if not os.path.isfile(path)]
    if missing:
        sys.exit("gds: missing " + " ".join(missing))
    return lefs, layouts, layer_map


def main():
    def_file, gds_file = sys.argv[1:3]
    lefs, layouts, layer_map = kit_files()

    # LEF paths are absolute, so the DEF may lie in any folder.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = layouts
    # Every cell takes its drawn layout, never the LEF abstract.
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.produce_lef_pins = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit("gds: expected one top cell, found %s" % [cell.name for cell in top])

    # A cell of the DEF that stayed empty has no layout in the given files.
    masters = [layout.cell(index) for index in top[0].each_child_cell()]
    empty = sorted(cell.name for cell in masters if cell.is_empty())
    if empty:
        sys.exit("gds: no layout for %s" % " ".join(empty[:10]))

    layout.write(gds_file)
    print("gds: wrote %s, top %s, %d cells" % (gds_file, top[0].name, layout.cells()))

    view = lay.LayoutView()
    view.load_layout(gds_file)
    view.max_hier()
    view.zoom_fit()
    picture = os.path.splitext(gds_file)[0] + ".png"
    view.save_image(picture, 1400, 1000)
    print("gds: drew %s" % picture)


if __name__ == "__main__":
    main()
