#!/usr/bin/env python3
"""GDS check against the abstract: top cell, size and pin labels"""

import argparse
import os
import re
import sys

import klayout.db as db

from check_abstract import Unparsed, read_abstract


def label_layers(technology):
    """GDS layer and datatype of each metal's labels, from the layer map of a KLayout technology file"""
    text = open(technology).read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    arguments = parser.parse_args()
    misses = []

    # Read the abstract, the layer map and the GDS
    try:
        macro = read_abstract(arguments.lef)
        labels = label_layers(arguments.tech)
        if not os.path.isfile(arguments.gds):
            raise OSError(f"{arguments.gds} is missing")
        print(f"gds_view: reading {arguments.gds}")
        layout = db.Layout()
        layout.read(arguments.gds)
    except (Unparsed, OSError, RuntimeError) as error:
        print(f"gds_view: FAIL, {error}")
        return 1
    if not labels:
        print(f"gds_view: FAIL, no label layers in {arguments.tech}")
        return 1

    # One top cell, named and sized as the abstract
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if len(tops) != 1:
        print(f"gds_view: FAIL, {len(tops)} top cells: {' '.join(names[:5])}")
        return 1
    top = tops[0]
    box = top.dbbox()
    print(f"gds_view: top cell {top.name}, {box.width():g} x {box.height():g} um from ({box.left:g}, {box.bottom:g}); "
          f"the abstract has {macro['name']}, {macro['size'][0]:g} x {macro['size'][1]:g} um")
    if top.name != macro["name"]:
        misses.append(f"the top cell is {top.name}, not {macro['name']}")
    # Compare within half a database unit, because the GDS holds integers
    corners = zip((box.left, box.bottom, box.right, box.top), (0.0, 0.0) + macro["size"])
    if any(abs(measured - wanted) > layout.dbu / 2 for measured, wanted in corners):
        misses.append(f"the top cell spans {box}, not the abstract's 0 0 {macro['size'][0]:g} {macro['size'][1]:g}")

    # A label for every pin, on its layer's label datatype and inside one of its shapes there
    texts = {}
    for name, (number, datatype) in labels.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            texts.setdefault(text.string, []).append((name, text.x, text.y))
    labelled = 0
    for pin_name, pin in sorted(macro["pins"].items()):
        found = texts.get(pin_name, [])
        inside = [label for label in found
                  if any(rect[0] == label[0] and rect[1] <= label[1] <= rect[3] and rect[2] <= label[2] <= rect[4]
                         for rect in pin["rects"])]
        if not found:
            misses.append(f"pin {pin_name} has no label")
        elif not inside:
            misses.append(f"the label of pin {pin_name} lies outside its shapes, at {found[0]}")
        else:
            labelled += 1
    extra = sorted(set(texts) - set(macro["pins"]))
    if extra:
        misses.append(f"{len(extra)} labels name no pin of the abstract: {' '.join(extra[:5])}")
    print(f"gds_view: {labelled} of {len(macro['pins'])} pins labelled inside their shapes")

    for miss in misses[:20]:
        print(f"gds_view: {miss}")
    if misses:
        print(f"gds_view: FAIL, {len(misses)} misses")
        return 1
    print("gds_view: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
