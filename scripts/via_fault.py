#!/usr/bin/env python3
"""Copy a GDS with one more narrow strap end: a 24 nm M5 strap that ends flush with the far edge of an M6 strap, and
a V5 cut over the whole crossing, so that M5 reaches past the cut on its south side alone. It goes in the first free
place of the die, searched in 1 um steps from the south-west corner, where no M5, V5 or M6 lies within 0.5 um.
Prints the cut's centre in um."""

import argparse
import re
import sys

import klayout.db as db

STRAP_WIDTH = 0.024
STRAP_LENGTH = 0.6
M6_WIDTH = 0.288
M6_LENGTH = 0.6
CLEARANCE = 0.5
STEP = 1.0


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
    dbu = layout.dbu
    searched = [layout.find_layer(*layers[name]) for name in ("M5", "V5", "M6")]

    def units(microns):
        return round(microns / dbu)

    # The strap runs north to the M6 strap's north edge; the M6 strap crosses it there
    die = top.bbox()
    for x in range(die.left + units(STEP), die.right - units(STEP), units(STEP)):
        for y in range(die.bottom + units(STEP), die.top - units(STEP), units(STEP)):
            strap = db.Box(x, y, x + units(STRAP_WIDTH), y + units(STRAP_LENGTH))
            m6 = db.Box(x - units(M6_LENGTH) // 2, strap.top - units(M6_WIDTH), x + units(M6_LENGTH) // 2, strap.top)
            area = (strap + m6).enlarged(units(CLEARANCE), units(CLEARANCE))
            if any(not top.begin_shapes_rec_touching(layer, area).at_end() for layer in searched):
                continue
            cut = db.Box(strap.left, m6.bottom, strap.right, m6.top)
            top.shapes(layout.layer(*layers["M5"])).insert(strap)
            top.shapes(layout.layer(*layers["M6"])).insert(m6)
            top.shapes(layout.layer(*layers["V5"])).insert(cut)
            layout.write(arguments.copy)
            print(f"{cut.center().x * dbu:.3f} {cut.center().y * dbu:.3f}")
            return 0
    print(f"via_fault: FAIL, {arguments.source} has no free place for a strap end")
    return 1


if __name__ == "__main__":
    sys.exit(main())
