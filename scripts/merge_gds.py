#!/usr/bin/env python3
"""Streams the top's routed DEF to GDS with the layouts of its cells and of its hardened blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and of the hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # LEF paths are made absolute, because the technology file would take relative ones from the
    # DEF's folder. Every macro comes in as an empty placeholder, to be filled from the GDS files.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2
    config.produce_obstructions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A block's GDS holds its own copies of the kit's cells. Only placeholders are filled, so that
    # a cell that one file has already drawn does not get its shapes twice.
    for path in args.gds:
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, gds_options)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = [layout.cell(index) for index in top.called_cells()]
    missing = sorted(cell.name for cell in used if cell.is_ghost_cell() or
                     (shape_count(layout, cell) == 0 and cell.child_cells() == 0))
    missing = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if missing:
        print(f"cells without a layout: {' '.join(missing)}", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    empty = sorted(cell.name for cell in used if shape_count(layout, cell) == 0 and cell.child_cells() == 0)
    print(f"gds: {args.gds_file}, top cell {top.name}, {len(used)} cells used, empty: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
