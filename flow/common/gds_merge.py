#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py : stream a routed DEF with the cells' layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a GDS of a routed DEF, cells kept as instances.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files that hold the cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default=None, help="regular expression of cells that may have no layout")
    parser.add_argument("output")
    args = parser.parse_args()

    # The technology's layer map, with LEF paths given in full: the .lyt names
    # them relative to the DEF's folder, and a missing technology LEF costs
    # every via with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"DEF {args.def_file} has no cell {args.top}")

    # Cells from their own GDS, merged by name into the placeholders that the
    # DEF left
    placeholders = {layout.cell(index).name for index in top.each_child_cell()}
    for path in args.gds:
        layout.read(path)
    empty = sorted(name for name in placeholders
                   if (layout.cell(name) is None or layout.cell(name).is_empty())
                   and not (args.allow_empty and re.fullmatch(args.allow_empty, name)))
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, first {empty[:5]}")

    # Only the design and what it uses go out.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.output)
    print(f"{args.output}: {top.name}, {len(placeholders)} cell kinds, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
