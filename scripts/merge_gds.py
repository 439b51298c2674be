#!/usr/bin/env python3
"""GDS merge of the routed DEF with the kit's cell layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file whose layer map is used")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", default="fakeram.*", help="cells that the kit gives no layout")
    arguments = parser.parse_args()

    # Read the DEF with the kit's layer map, leaving every cell as a placeholder for its layout
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Fill the placeholders from the kit's GDS files, keeping each cell as an instance
    for path in arguments.gds:
        print(f"gds: reading {path}")
        layout.read(path)

    # Stop on a cell without a layout, unless the kit gives it none
    empty = re.compile(arguments.empty)
    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            if empty.fullmatch(cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        print(f"gds: FAILED, no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
        return 1

    # Drop cells of the kit's files that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    # Write no time stamps, so that a rebuild gives the same bytes and the release checksum holds
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"gds: wrote {arguments.out}, top cell {top.name}, {len(used) - 1} cell layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
