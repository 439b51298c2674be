#!/usr/bin/env python3
"""Via enclosure of a GDS, measured at every cut of the whole die

Each cut of V1 to V9 must lie inside the metal below and the metal above it, and where the kit's rules ask for an
enclosure on at least two opposite sides, the metal must reach that far past both the west and east edges of the cut,
or past both its south and north edges. The check grows each cut by the enclosure in x and then in y and looks for
any part of the grown box that lies outside the metal, so a metal edge that ends flush with the cut counts as a gap of
zero, however short the edge. It reads the layout flat, in one piece, with no windows.
"""

import argparse
import re
import sys

import klayout.db as db

# The block's top metal is M9, with no V9 or pad above it.
# Cut, metal, and the enclosure in nm on at least two opposite sides that the rules of the ASAP7 deck ask for; 0 asks
# only that the cut lie inside the metal. V1 by M1 takes the 2 nm that the deck's rule V1.M1.EN.1 applies to every
# cut (the rule's 5 nm holds only where M1 runs no 5 nm end cap, which this check does not tell apart).
RULES = [
    ("V1", "M1", 2), ("V1", "M2", 0),
    ("V2", "M2", 5), ("V2", "M3", 0),
    ("V3", "M3", 5), ("V3", "M4", 11),
    ("V4", "M4", 11), ("V4", "M5", 0),
    ("V5", "M5", 11), ("V5", "M6", 0),
    ("V6", "M6", 11), ("V6", "M7", 0),
    ("V7", "M7", 11), ("V7", "M8", 0),
    ("V8", "M8", 20), ("V8", "M9", 20),
]


class Unreadable(Exception):
    pass


def drawing_layers(technology):
    """GDS layer and datatype of each metal and cut layer, from the layer map of a KLayout technology file"""
    text = open(technology).read()
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([MV]\d) : (\d+)/(\d+)'", text)}
    needed = {name for rule in RULES for name in rule[:2]}
    missing = sorted(needed - set(layers))
    if missing:
        raise Unreadable(f"the layer map {technology} names no layer {', '.join(missing)}")
    return layers


def side_gaps(cut, metal, limit):
    """How far the metal reaches past each edge of a cut (west, east, south, north), in database units, up to limit"""
    gaps = []
    for grow in ((1, 0, 0, 0), (0, 0, 1, 0), (0, 1, 0, 0), (0, 0, 0, 1)):
        reach = 0
        while reach < limit:
            box = db.Box(cut.left - grow[0] * (reach + 1), cut.bottom - grow[1] * (reach + 1),
                         cut.right + grow[2] * (reach + 1), cut.top + grow[3] * (reach + 1))
            if not (db.Region(box) - metal).is_empty():
                break
            reach += 1
        gaps.append(reach)
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--report", help="file for every cut that misses its enclosure, with the gap on each side")
    arguments = parser.parse_args()

    try:
        layers = drawing_layers(arguments.tech)
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError, Unreadable) as error:
        print(f"via_enclosure: FAIL, {error}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"via_enclosure: FAIL, {arguments.gds} has {len(layout.top_cells())} top cells, not one")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu

    def region(name):
        index = layout.find_layer(*layers[name])
        if index is None:
            return db.Region()
        flat = db.Region(top.begin_shapes_rec(index))
        flat.merge()
        return flat

    if arguments.report:
        open(arguments.report, "w").close()
    regions = {}
    misses = []
    print("via_enclosure: rule, enclosure on two opposite sides (0: inside only), cuts, cuts short of it")
    lines = []
    for cut_name, metal_name, enclosure_nm in RULES:
        for name in (cut_name, metal_name):
            if name not in regions:
                regions[name] = region(name)
        cuts, metal = regions[cut_name], regions[metal_name]
        if cuts.is_empty():
            print(f"via_enclosure: FAIL, {arguments.gds} holds no {cut_name} cut")
            return 1
        enclosure = round(enclosure_nm / 1000 / dbu)
        rule = f"{cut_name} by {metal_name}"
        # Grow each cut in x and in y; a cut passes where one grown box lies wholly inside the metal
        outside = cuts - metal
        if enclosure:
            grown_x = cuts.sized(enclosure, 0, 2)
            grown_y = cuts.sized(0, enclosure, 2)
            if grown_x.count() != cuts.count() or grown_y.count() != cuts.count():
                print(f"via_enclosure: FAIL, {rule}: cuts lie within {enclosure_nm} nm of each other, which the "
                      "check can't tell apart")
                return 1
            short_x = grown_x.overlapping(grown_x - metal)
            short_y = grown_y.overlapping(grown_y - metal)
            failing = cuts.overlapping(short_x).overlapping(short_y) + cuts.interacting(outside)
        else:
            failing = cuts.interacting(outside)
        failing.merge()
        count = failing.count()
        status = "pass" if count == 0 else "MISS"
        lines.append(f"{rule:10} {enclosure_nm:3d} nm  {cuts.count():8d} cuts  {count:6d} short  {status}")
        print(f"  {lines[-1]}", flush=True)
        if count:
            misses.append(f"{count} {cut_name} cuts short of {enclosure_nm} nm of {metal_name}")
            if arguments.report:
                with open(arguments.report, "a") as report:
                    for polygon in failing.each():
                        cut = polygon.bbox()
                        local = metal & db.Region(cut.enlarged(enclosure + 1, enclosure + 1))
                        gaps = side_gaps(cut, local, enclosure + 1)
                        gap_text = " ".join(f"{side} {gap * dbu * 1000:.2f}" for side, gap in zip("WESN", gaps))
                        report.write(f"{rule} at ({cut.center().x * dbu:.3f}, {cut.center().y * dbu:.3f}) um, "
                                     f"cut {cut.width() * dbu * 1000:.0f} x {cut.height() * dbu * 1000:.0f} nm, "
                                     f"reach in nm {gap_text}\n")

    if misses:
        print(f"via_enclosure: FAIL, {'; '.join(misses)}")
        return 1
    print(f"via_enclosure: PASS, every cut of {arguments.gds} has its enclosure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
