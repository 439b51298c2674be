#!/usr/bin/env python3
"""Pins and supply straps of the MY copy in a frame against the abstract and the R0 copy"""

import argparse
import os
import sys

import klayout.db as db

from check_abstract import Unparsed, read_abstract
from mirror_frame import frame_copies, layer_map, to_units

SIDES = ("west", "east", "south", "north")


def abstract_pins(macro, trans, dbu):
    """Owners of each pin rectangle of the abstract, placed with the transformation of a copy"""
    owners = {}
    for name, pin in macro["pins"].items():
        for layer, x1, y1, x2, y2 in pin["rects"]:
            box = db.Box(to_units(x1, dbu), to_units(y1, dbu), to_units(x2, dbu), to_units(y2, dbu)).transformed(trans)
            owners.setdefault((layer, box), set()).add(name)
    return owners


def layout_pins(layout, block, layers, trans):
    """Pin rectangles and labels of the block's own top cell, placed with the transformation of a copy"""
    shapes = set()
    labels = []
    other = []
    metals = sorted(name[:-4] for name in layers if name.endswith(".PIN"))
    for metal in metals:
        index = layout.find_layer(*layers[f"{metal}.PIN"])
        if index is not None:
            for shape in block.shapes(index).each():
                polygon = shape.polygon if shape.is_polygon() or shape.is_path() or shape.is_box() else None
                if polygon is None or not polygon.is_box():
                    other.append(f"{metal} {shape}")
                    continue
                shapes.add((metal, polygon.bbox().transformed(trans)))
        label_layer = layers.get(f"{metal}.LABEL")
        index = layout.find_layer(*label_layer) if label_layer else None
        if index is not None:
            for shape in block.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels.append((text.string, metal, trans * db.Point(text.x, text.y)))
    return shapes, labels, other


def edge_order(shapes, owners, outline, signals):
    """Signal pins on each edge of a copy, south to north or west to east"""
    sides = {side: [] for side in SIDES}
    for layer, box in shapes:
        names = owners.get((layer, box), set()) & signals
        for name in names:
            touched = [side for side, hit in zip(SIDES, (box.left == outline.left, box.right == outline.right,
                                                         box.bottom == outline.bottom, box.top == outline.top)) if hit]
            for side in touched:
                position = box.center().y if side in ("west", "east") else box.center().x
                sides[side].append((position, name))
    return {side: [name for _, name in sorted(found)] for side, found in sides.items()}


def groups(names):
    """Runs of ports with the same prefix, such as mv_ 36"""
    runs = []
    for name in names:
        prefix = name.split("_")[0] + "_"
        if runs and runs[-1][0] == prefix:
            runs[-1][1] += 1
        else:
            runs.append([prefix, 1])
    return ", ".join(f"{prefix} {count}" for prefix, count in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frame", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--my-offset", type=float, required=True,
                        help="eastward move of an MY copy's origin against an R0 copy's, as the integration notes give it")
    parser.add_argument("--tracks", nargs=5, metavar=("LAYER", "X_OFFSET", "X_PITCH", "Y_OFFSET", "Y_PITCH"),
                        action="append", default=[], help="routing tracks of a pin layer, from the frame's origin")
    parser.add_argument("--gate-layer", default="GATE")
    parser.add_argument("--gate-pitch", type=float, required=True)
    arguments = parser.parse_args()
    misses = []

    # Read the abstract, the layer map and the frame
    try:
        macro = read_abstract(arguments.lef)
        layers = layer_map(arguments.tech)
        if not os.path.isfile(arguments.frame):
            raise OSError(f"{arguments.frame} is missing")
        print(f"mirror_pins: reading {arguments.frame}")
        layout = db.Layout()
        layout.read(arguments.frame)
    except (Unparsed, OSError, RuntimeError) as error:
        print(f"mirror_pins: FAIL, {error}")
        return 1
    frame, reason = frame_copies(layout, macro["name"])
    if frame is None:
        print(f"mirror_pins: FAIL, the frame is not an R0 and an MY copy of {macro['name']}: {reason}")
        return 1
    dbu = layout.dbu
    width, height = (to_units(size, dbu) for size in macro["size"])
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    copies = {}
    for copy in ("R0", "MY"):
        trans = frame[copy]
        outline = db.Box(0, 0, width, height).transformed(trans)
        print(f"mirror_pins: {copy} copy from x = {outline.left * dbu:g} to {outline.right * dbu:g} um")
        owners = abstract_pins(macro, trans, dbu)
        shapes, labels, other = layout_pins(layout, frame["block"], layers, trans)
        copies[copy] = {"trans": trans, "outline": outline, "owners": owners, "shapes": shapes}

        # Compare the shapes by layer, the abstract's placed as the copy and the GDS's through the copy's instance
        for what in other[:3]:
            misses.append(f"{copy}: a pin shape of the GDS is no rectangle: {what}")
        missing = sorted(set(owners) - shapes, key=str)
        extra = sorted(shapes - set(owners), key=str)
        for layer, box in missing[:5]:
            misses.append(f"{copy}: {layer} pin {' '.join(sorted(owners[(layer, box)]))} at {box.to_dtype(dbu)} "
                          f"is missing from the GDS")
        for layer, box in extra[:5]:
            misses.append(f"{copy}: the GDS has a {layer} pin shape at {box.to_dtype(dbu)} that the abstract lacks")
        by_layer = {}
        for layer, _ in shapes:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        print(f"mirror_pins: {copy} copy: {len(shapes)} pin shapes in the GDS "
              f"({', '.join(f'{count} on {layer}' for layer, count in sorted(by_layer.items()))}), "
              f"{len(owners)} in the abstract, {len(missing)} missing, {len(extra)} extra")

        # Check that each label names a pin of the abstract and lies in that pin's shape on its layer
        labelled = set()
        for name, layer, point in labels:
            holders = [names for (metal, box), names in owners.items() if metal == layer and box.contains(point)]
            if name not in macro["pins"]:
                misses.append(f"{copy}: the label {name} names no pin of the abstract")
            elif not any(name in names for names in holders):
                misses.append(f"{copy}: the label {name} at {point.to_dtype(dbu)} lies outside its {layer} pin")
            elif any(name not in names for names in holders):
                misses.append(f"{copy}: the label {name} lies on a shape of another pin")
            else:
                labelled.add(name)
        for name in sorted(set(macro["pins"]) - labelled)[:5]:
            misses.append(f"{copy}: pin {name} has no label inside its shapes")
        print(f"mirror_pins: {copy} copy: {len(labels)} labels, {len(labelled)} of {len(macro['pins'])} pins labelled")
        copies[copy]["sides"] = edge_order(shapes, owners, outline, signals)

    # Expect the west pins on the east edge from south to north, and the north and south pins in reverse order
    sides = {copy: copies[copy]["sides"] for copy in copies}
    expected = {"east": sides["R0"]["west"], "west": sides["R0"]["east"],
                "north": sides["R0"]["north"][::-1], "south": sides["R0"]["south"][::-1]}
    for side in SIDES:
        found = sides["MY"][side]
        if found != expected[side]:
            first = next((index for index, pair in enumerate(zip(found, expected[side])) if pair[0] != pair[1]),
                         min(len(found), len(expected[side])))
            misses.append(f"MY: the {side} edge holds {len(found)} pins against {len(expected[side])} expected, "
                          f"first difference at pin {first}")
    for copy in ("R0", "MY"):
        print(f"mirror_pins: {copy} copy: " + "; ".join(
            f"{side} {len(sides[copy][side])}" + (f" ({groups(sides[copy][side])})" if side in ("north", "south") else "")
            for side in SIDES))
    west = sides["R0"]["west"]
    if west:
        print(f"mirror_pins: R0 west and MY east edges, south to north: {west[0]} ... {west[-1]}")

    # Take the chip's strap grid from the R0 copy and hold the MY copy's straps to it
    pitch = to_units(arguments.strap_pitch, dbu)
    phases = {}
    for copy in ("R0", "MY"):
        straps = {}
        outline = copies[copy]["outline"]
        for (layer, box), names in copies[copy]["owners"].items():
            full = box.bottom == outline.bottom and box.top == outline.top
            if layer == arguments.supply_layer and full and (layer, box) in copies[copy]["shapes"]:
                for name in names - signals:
                    straps.setdefault(name, []).append(box)
        copies[copy]["straps"] = straps
        phases[copy] = {name: {box.center().x % pitch for box in boxes} for name, boxes in straps.items()}
        for name, boxes in sorted(straps.items()):
            print(f"mirror_pins: {copy} {name}: {len(boxes)} straps {'/'.join(sorted({f'{b.width() * dbu:g}' for b in boxes}))} um "
                  f"wide at x = {' and '.join(f'{p * dbu:g}' for p in sorted(phases[copy][name]))} + "
                  f"{arguments.strap_pitch:g}k um in the frame")
    if sorted(phases["R0"]) != ["VDD", "VSS"] or any(len(found) != 1 for found in phases["R0"].values()):
        misses.append("R0: the supply straps of each net are not on one grid")
    else:
        origin = copies["MY"]["outline"].left
        measured = set()
        for name, boxes in sorted(copies["MY"]["straps"].items()):
            grid = next(iter(phases["R0"][name]))
            strap_width = copies["R0"]["straps"][name][0].width()
            off = [box for box in boxes if box.center().x % pitch != grid or box.width() != strap_width]
            for box in off[:3]:
                misses.append(f"MY: {name} strap at x = {box.center().x * dbu:g} um is "
                              f"{((box.center().x - grid + pitch // 2) % pitch - pitch // 2) * dbu:g} um off the chip's "
                              f"{name} straps")
            print(f"mirror_pins: MY {name}: {len(boxes) - len(off)} of {len(boxes)} straps on the chip's {name} straps")
            measured |= {(grid - (box.center().x - origin)) % pitch for box in boxes}
        if sorted(copies["MY"]["straps"]) != ["VDD", "VSS"]:
            misses.append(f"MY: straps on {' '.join(sorted(copies['MY']['straps'])) or 'no net'}, not VDD and VSS")
        if len(measured) == 1:
            offset = measured.pop()
            print(f"mirror_pins: an MY copy's straps lie {offset * dbu:g} um west of an R0 copy's at the same origin, "
                  f"the integration notes give {arguments.my_offset:g} um")
            if offset != to_units(arguments.my_offset, dbu) % pitch:
                misses.append(f"the MY offset is {offset * dbu:g} um, not the integration notes' {arguments.my_offset:g} um")
        else:
            misses.append("MY: the straps give no single origin offset")
        print(f"mirror_pins: MY origin at x = {origin * dbu:g} um, {origin % pitch * dbu:g} um past the grid")

    # Hold the pins of both copies to the frame's tracks, which the R0 copy shares with the chip
    for layer, x_offset, x_pitch, y_offset, y_pitch in arguments.tracks:
        for copy in ("R0", "MY"):
            outline = copies[copy]["outline"]
            counts = {}
            for metal, box in copies[copy]["shapes"]:
                if metal != layer:
                    continue
                across_x = box.bottom == outline.bottom or box.top == outline.top
                offset, step = (x_offset, x_pitch) if across_x else (y_offset, y_pitch)
                centre = box.center().x if across_x else box.center().y
                step = to_units(float(step), dbu)
                miss = (centre - to_units(float(offset), dbu) + step // 2) % step - step // 2
                counts[miss] = counts.get(miss, 0) + 1
            on = counts.get(0, 0)
            rest = ", ".join(f"{count} at {miss * dbu * 1000:g} nm" for miss, count in sorted(counts.items()) if miss)
            print(f"mirror_pins: {copy} copy: {on} of {sum(counts.values())} {layer} pins on the tracks"
                  + (f", {rest}" if rest else ""))
            if on != sum(counts.values()):
                misses.append(f"{copy}: {sum(counts.values()) - on} {layer} pins lie off the {layer} tracks that "
                              f"the R0 copy's pins lie on ({rest})")

    # Report the gate grid of both copies, which the kit's deck checks only between neighbouring gates
    if arguments.gate_layer not in layers:
        misses.append(f"no layer {arguments.gate_layer} in the layer map")
    else:
        gate_pitch = to_units(arguments.gate_pitch, dbu)
        found = set()
        iterator = frame["block"].begin_shapes_rec(layout.find_layer(*layers[arguments.gate_layer]))
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            found.add((box.left + box.right) % (2 * gate_pitch))
            iterator.next()
        grid = {}
        for copy in ("R0", "MY"):
            disp = copies[copy]["trans"].disp.x
            sign = -1 if copies[copy]["trans"].is_mirror() else 1
            grid[copy] = sorted({(2 * disp + sign * double) % (2 * gate_pitch) / 2 for double in found})
        if not found:
            misses.append("the block has no gates")
        else:
            text = " and ".join(f"{copy} at {', '.join(f'{value * dbu * 1000:g}' for value in grid[copy])} nm"
                                for copy in ("R0", "MY"))
            print(f"mirror_pins: gate centres on the {arguments.gate_pitch * 1000:g} nm gate pitch: {text}")

    for miss in misses[:20]:
        print(f"mirror_pins: {miss}")
    if misses:
        print(f"mirror_pins: FAIL, {len(misses)} misses")
        return 1
    print("mirror_pins: PASS, the MY copy's pins and straps match the abstract mirrored and lie on the R0 copy's grids")
    return 0


if __name__ == "__main__":
    sys.exit(main())
