#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files that hold the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Every LEF path is absolute, because the technology file would take relative ones from the DEF's folder.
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
    used = {layout.cell(index).name for index in top.called_cells()}

    # cell layouts into the empty cells that the DEF left
    for path in args.gds:
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
        layout.read(path, gds_options)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"cells without a layout: {' '.join(sorted(empty))}", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    kept = sorted(layout.cell(index).name for index in top.called_cells()
                  if layout.cell(index).is_empty())
    print(f"gds: {args.gds_file}, top cell {top.name}, {len(used)} cells used, empty: {' '.join(kept) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
