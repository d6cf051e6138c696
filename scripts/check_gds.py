#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py : layout stream read back by KLayout
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import klayout.db as kdb


def check(path, top, blocks):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return False, f"not read ({error})"

    cell = layout.cell(top)
    if cell is None:
        return False, f"no cell {top}"
    tops = [other.name for other in layout.top_cells()]
    if top not in tops:
        return False, f"{top} is not a top cell (top cells: {', '.join(tops)})"
    box = cell.dbbox()
    if box.empty() or box.width() == 0 or box.height() == 0:
        return False, f"{top} is empty"

    # Blocks that the level places must arrive with their layout, not as stubs.
    placed = {layout.cell(index).name for index in cell.each_child_cell()}
    for block in blocks:
        if block not in placed:
            return False, f"{top} places no {block}"
        if layout.cell(block).dbbox().empty():
            return False, f"{block} is an empty cell"

    layers = sum(1 for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
    return True, (f"top cell {top} {box.width():.3f} x {box.height():.3f} um, "
                  f"{layout.cells()} cells, {layers} layers in use"
                  + (f", {', '.join(blocks)} with layout" if blocks else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="cell that the top must place with its own layout")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    passed, text = check(args.gds, args.top, args.block)
    line = f"{'PASS' if passed else 'FAIL'} {args.gds.name}: {text}"
    args.report.write_text(line + "\n")
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
