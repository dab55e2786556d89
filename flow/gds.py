"""Merge the routed DEF with the kit's cell and SRAM layouts into one GDS.

usage: gds.py ROUTED_DEF OUT_GDS   (views from flow/config.mk in the environment)
"""
import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = os.environ["PLATFORM"]

    # cell layouts
    cells = db.Layout()
    for path in os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split():
        cells.read(path)

    # reader set up as the platform's technology, with its LEFs and map named in full
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    config.read_lef_with_def = False
    config.macro_layouts = [cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: {len(top)} top cells after reading {def_path}")

    # every placed cell must have come with its layout
    missing = sorted({layout.cell(index).name for index in top[0].each_child_cell()
                      if layout.cell(index).is_empty() and cells.cell(layout.cell(index).name) is None})
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    layout.write(gds_path)
    print(f"gds: wrote {gds_path}, top cell {top[0].name}, {top[0].child_instances()} instances")


if __name__ == "__main__":
    main()
