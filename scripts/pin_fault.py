#!/usr/bin/env python3
"""Copy of a pin list with one pin moved onto a supply strap, or left out, as a fault for the floorplan"""

import argparse
import os
import re
import sys


def strap_centres(path, layer, inside):
    """Centres in microns of the vertical supply stripes on a layer of a DEF, at least a distance inside every row end"""
    units = 1000.0
    centres = set()
    row_ends = set()
    stripe = re.compile(r"\b" + re.escape(layer) + r" \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (\*|-?\d+) -?\d+ \)")
    row = re.compile(r"ROW \S+ \S+ (-?\d+) -?\d+ \w+ DO (\d+) BY 1 STEP (\d+) 0 ;")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = row.match(line)
        if found:
            x, count, step = (int(value) for value in found.groups())
            row_ends |= {x / units, (x + count * step) / units}
        for x, again in stripe.findall(line):
            if again in ("*", x):
                centres.add(int(x) / units)
    return sorted(x for x in centres if all(abs(x - end) >= inside for end in row_ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove", action="store_true", help="leave the pin out of the copy")
    parser.add_argument("--strap-def", help="DEF whose nearest vertical strap on the pin's layer takes the pin")
    parser.add_argument("--pitch", type=float, help="track pitch of the pin's layer, by which the pin moves")
    parser.add_argument("--inside", type=float, default=0.0, help="least distance in um of the strap from every row end")
    arguments = parser.parse_args()
    if not arguments.remove and not (arguments.strap_def and arguments.pitch):
        print("pin_fault: FAIL, give --remove, or --strap-def with --pitch")
        return 1

    # Find the pin's line
    lines = open(arguments.list).read().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.split()[:2] == ["pin", arguments.pin]]
    if len(found) != 1:
        print(f"pin_fault: FAIL, {arguments.list} lists pin {arguments.pin} {len(found)} times")
        return 1
    index = found[0]

    # Leave the pin out, or move it along its edge by whole track pitches onto the nearest strap far enough from the row
    # ends
    if arguments.remove:
        del lines[index]
        done = "left out"
    else:
        words = lines[index].split()
        layer = words[3]
        x1, y1, x2, y2 = (float(word) for word in words[4:8])
        straps = strap_centres(arguments.strap_def, layer, arguments.inside)
        if not straps:
            print(f"pin_fault: FAIL, no vertical {layer} strap {arguments.inside:g} um inside the rows of {arguments.strap_def}")
            return 1
        centre = (x1 + x2) / 2
        strap = min(straps, key=lambda x: abs(x - centre))
        shift = round((strap - centre) / arguments.pitch) * arguments.pitch
        words[4:8] = [f"{value:.4f}".rstrip("0").rstrip(".") for value in (x1 + shift, y1, x2 + shift, y2)]
        lines[index] = " ".join(words) + "\n"
        done = f"moved by {shift:.3f} um onto the {layer} strap at x = {strap:.3f} um"

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    open(arguments.out, "w").writelines(lines)
    print(f"pin_fault: pin {arguments.pin} {done} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
