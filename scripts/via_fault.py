#!/usr/bin/env python3
"""Copy a GDS with one more V5 cut, flush with the west edge of the M5 under the highest V5 cut that leaves room for
it and as long as that cut, so that M5 reaches past it on neither its west side nor, at a strap's end, its north
side. Prints the new cut's centre in um."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.tech).read()
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([MV]\d) : (\d+)/(\d+)'", text)}
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    m5 = db.Region(top.begin_shapes_rec(layout.find_layer(*layers["M5"])))
    v5 = db.Region(top.begin_shapes_rec(layout.find_layer(*layers["V5"])))
    m5.merge()
    v5.merge()
    if v5.is_empty():
        print(f"via_fault: FAIL, {arguments.source} holds no V5 cut")
        return 1

    # The highest cut on M5 wide enough to take another cut west of it at the cut spacing, and that M5 across the
    # cut's height
    new_cut = None
    for cut in sorted((polygon.bbox() for polygon in v5.each()), key=lambda box: (-box.top, box.left)):
        band = db.Box(top.bbox().left, cut.bottom, top.bbox().right, cut.top)
        strap = (m5 & db.Region(band)).interacting(db.Region(cut))
        spacing = round(0.033 / layout.dbu)
        if strap.count() == 1 and strap.bbox().left + cut.width() + spacing <= cut.left:
            left = strap.bbox().left
            new_cut = db.Box(left, cut.bottom, left + cut.width(), cut.top)
            break
    if new_cut is None:
        print(f"via_fault: FAIL, no V5 cut of {arguments.source} has room for another west of it")
        return 1
    top.shapes(layout.layer(*layers["V5"])).insert(new_cut)
    layout.write(arguments.copy)
    centre = new_cut.center()
    print(f"{centre.x * layout.dbu:.3f} {centre.y * layout.dbu:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
