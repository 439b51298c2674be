#!/usr/bin/env python3
"""Frame of an R0 and an MY copy of the block with their east edges facing"""

import argparse
import os
import re
import sys

import klayout.db as db

from check_abstract import Unparsed, read_abstract


def layer_map(technology):
    """GDS layer and datatype of each name in the layer map of a KLayout technology file, such as M5.PIN"""
    text = open(technology).read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def to_units(value, dbu):
    return int(round(value / dbu))


def supply_straps(macro, dbu):
    """Centre and width of each full-height supply strap of the abstract, by net, in database units"""
    height = macro["size"][1]
    straps = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            if y1 <= 0 and y2 >= height:
                straps.setdefault(name, []).append((to_units((x1 + x2) / 2, dbu), to_units(x2 - x1, dbu)))
    return {name: sorted(found) for name, found in straps.items()}


def mirror_offset(straps, width, pitch):
    """Shift east that puts the straps of a copy in MY onto those of a copy in R0, modulo the strap pitch.
    A strap at c in R0 lies at width - c in MY, so the shift is 2c - width for every strap of every net."""
    offsets = {(2 * centre - width) % pitch for found in straps.values() for centre, _ in found}
    phases = {name: {centre % pitch for centre, _ in found} for name, found in straps.items()}
    return offsets, phases


def frame_copies(layout, block_name):
    """The R0 and the MY instance of the block in the one top cell of a frame, or a reason why there are none"""
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{len(tops)} top cells"
    block = layout.cell(block_name)
    if block is None:
        return None, f"no cell {block_name}"
    copies = {}
    for instance in tops[0].each_inst():
        if instance.cell_index != block.cell_index():
            continue
        trans = instance.trans
        if instance.is_regular_array() or instance.is_complex():
            return None, f"an instance of {block_name} is an array or is scaled"
        if trans.rot == 0 and not trans.is_mirror():
            copies.setdefault("R0", []).append(trans)
        elif trans == db.Trans(db.Trans.M90, trans.disp):
            copies.setdefault("MY", []).append(trans)
        else:
            return None, f"an instance of {block_name} is placed {trans}"
    if sorted(copies) != ["MY", "R0"] or any(len(found) != 1 for found in copies.values()):
        return None, f"the top cell holds {', '.join(f'{len(v)} {k}' for k, v in sorted(copies.items())) or 'no'} copies"
    return {"top": tops[0], "block": block, "R0": copies["R0"][0], "MY": copies["MY"][0]}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--strap-pitch", type=float, required=True, help="pitch of the chip's top supply straps (um)")
    parser.add_argument("--closer", type=int, default=0, help="grid steps by which the MY copy moves west")
    parser.add_argument("--shift", type=float, default=0.0, help="move of the MY copy east, off the grid (um)")
    parser.add_argument("--gap", type=float, help="gap between the copies (um), which overrides the grid")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the abstract, the layer map and the block
    try:
        macro = read_abstract(arguments.lef)
        layers = layer_map(arguments.tech)
        if not os.path.isfile(arguments.gds):
            raise OSError(f"{arguments.gds} is missing")
        print(f"frame: reading {arguments.gds}")
        layout = db.Layout()
        layout.read(arguments.gds)
    except (Unparsed, OSError, RuntimeError) as error:
        print(f"frame: FAIL, {error}")
        return 1
    if "M9" not in layers:
        print(f"frame: FAIL, no M9 in the layer map of {arguments.tech}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        print(f"frame: FAIL, the GDS has the top cells {' '.join(cell.name for cell in tops)}, not {macro['name']}")
        return 1
    block = tops[0]
    dbu = layout.dbu
    width, height = (to_units(size, dbu) for size in macro["size"])
    pitch = to_units(arguments.strap_pitch, dbu)
    print(f"frame: {block.name} is {macro['size'][0]:g} x {macro['size'][1]:g} um, database unit {dbu * 1000:g} nm")

    # Take the straps of each net and the shift that brings an MY copy onto the R0 grid
    straps = supply_straps(macro, dbu)
    if sorted(straps) != ["VDD", "VSS"]:
        print(f"frame: FAIL, the abstract has full-height straps on {' '.join(sorted(straps)) or 'no net'}, not VDD and VSS")
        return 1
    offsets, phases = mirror_offset(straps, width, pitch)
    for name, found in sorted(straps.items()):
        widths = {strap_width for _, strap_width in found}
        print(f"frame: {name} has {len(found)} straps {' or '.join(f'{w * dbu:g}' for w in sorted(widths))} um wide "
              f"at x = {' and '.join(f'{p * dbu:g}' for p in sorted(phases[name]))} + {arguments.strap_pitch:g}k um")
    if len(offsets) != 1 or any(len(found) != 1 for found in phases.values()):
        print(f"frame: FAIL, the straps are not on one {arguments.strap_pitch:g} um grid that mirrors onto itself")
        return 1
    offset = offsets.pop()
    print(f"frame: a copy in MY has its straps {offset * dbu:g} um further west than a copy in R0 at the same origin")

    # Place the MY copy east of the R0 copy, on the grid or at a given gap
    if arguments.gap is not None:
        origin = width + to_units(arguments.gap, dbu)
        print(f"frame: the MY copy is placed at a gap of {arguments.gap:g} um, off the grid")
    else:
        origin = width + (offset - width) % pitch - arguments.closer * pitch + to_units(arguments.shift, dbu)
        if arguments.closer:
            steps = "step" if arguments.closer == 1 else "steps"
            print(f"frame: the MY copy is moved {arguments.closer} grid {steps} closer than the grid allows")
        if arguments.shift:
            print(f"frame: the MY copy is moved {arguments.shift:g} um east, off the grid")
    frame = layout.create_cell(f"{block.name}_pair")
    frame.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    frame.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M90, origin + width, 0)))
    print(f"frame: R0 copy at x = 0 and MY copy at x = {origin * dbu:g} um, a pitch of {origin * dbu:g} um "
          f"with a gap of {(origin - width) * dbu:g} um")

    # Draw the chip's straps across the frame on the R0 grid
    metal = layout.layer(*layers["M9"])
    count = 0
    for name, found in straps.items():
        strap_width = found[0][1]
        centre = next(iter(phases[name]))
        while centre + strap_width // 2 <= origin + width:
            frame.shapes(metal).insert(db.Box(centre - strap_width // 2, 0, centre + strap_width // 2, height))
            centre += pitch
            count += 1
    print(f"frame: {count} chip straps drawn on M9 over the frame")

    # Write the frame with its one top cell
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out, options)
    print(f"frame: PASS, wrote {arguments.out} with the top cell {frame.name}, "
          f"{(origin + width) * dbu:g} x {macro['size'][1]:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
