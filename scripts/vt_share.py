#!/usr/bin/env python3
"""Threshold flavour share of a netlist"""

import argparse
import collections
import re
import sys

from netlist import Liberty, Netlist, ViewError, lef_classes, macro_cells, physical_cells
FLAVOUR = re.compile(r"_(RVT|LVT|SLVT|SRAM)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--most", type=float, required=True, help="largest SLVT share of the standard cells, 0 to 1")
    arguments = parser.parse_args()

    # Read the views
    print(f"vt_share: reading {len(arguments.lib)} Liberty and {len(arguments.lef)} LEF files")
    liberty = Liberty(arguments.lib)
    classes = lef_classes(arguments.lef)
    physical = physical_cells(classes)
    macros_of_kit = macro_cells(classes)
    print(f"vt_share: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)

    # Sort the instances into macros, physical cells and each flavour of standard cell
    flavours = collections.Counter()
    excluded = collections.Counter()
    macros = 0
    for instance, (cell_name, _) in netlist.instances.items():
        if cell_name not in classes:
            raise ViewError(f"{cell_name} ({instance}) is in no LEF file given")
        if cell_name in macros_of_kit:
            macros += 1
            continue
        if cell_name in physical:
            excluded[cell_name] += 1
            continue
        flavour = FLAVOUR.search(liberty.cell(cell_name).library)
        if flavour is None:
            raise ViewError(f"the library of {cell_name} names no threshold flavour")
        flavours[flavour.group(1)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print("vt_share: FAIL, the netlist holds no standard cells")
        return 1

    # Report the flavours and the share
    for name, count in sorted(excluded.items()):
        print(f"vt_share: {count:6d} {name} left out as a physical cell")
    print(f"vt_share: {macros} macros left out")
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavours[name]:
            print(f"vt_share: {flavours[name]:6d} {name} cells, {100 * flavours[name] / cells:.2f}%")
    share = flavours["SLVT"] / cells
    verdict = "PASS" if share <= arguments.most else "FAIL"
    print(f"FIGURE slvt_pct {100 * share:.2f}")
    print(f"vt_share: {verdict}, SLVT is {100 * share:.2f}% of {cells} standard cells against a ceiling of "
          f"{100 * arguments.most:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"vt_share: FAIL, {error}")
        sys.exit(1)
