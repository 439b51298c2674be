#!/usr/bin/env python3
"""Abstract LEF check against the final DEF"""

import argparse
import re
import sys

from check_layout import pin_sides, read_settings

ORIENTATIONS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SITE", "SHAPE", "PROPERTY"}


class Unparsed(Exception):
    pass


def read_abstract(path):
    """Size and pins of the one macro in an abstract: direction, use and rectangles by layer"""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "symmetry": (), "pins": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"]:
                raise Unparsed(f"{path}:{number}: a second macro {words[1]}")
            macro["name"] = words[1]
        elif keyword == "UNITS" or (section == "UNITS" and keyword == "DATABASE"):
            section = "UNITS" if keyword == "UNITS" else section
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SYMMETRY" and macro["name"] and section is None:
            macro["symmetry"] = tuple(sorted(word for word in words[1:] if word != ";"))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": set()}
            section = "PIN"
        elif keyword == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif keyword == "PORT" and pin:
            section = "PORT"
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "LAYER" and section in ("PORT", "OBS"):
            layer = words[1]
        elif keyword == "RECT" and section in ("PORT", "OBS"):
            if section == "PORT":
                corners = tuple(round(float(word), 4) for word in words[1:5])
                macro["pins"][pin]["rects"].add((layer,) + corners)
        elif keyword == "END":
            name = words[1] if len(words) > 1 else None
            if section == "PORT" and name is None:
                section = "PIN"
            elif section == "PIN" and name == pin:
                pin, section = None, None
            elif section == "OBS" and name is None:
                section = None
            elif section == "UNITS" and name == "UNITS":
                section = None
            elif name not in (macro["name"], "LIBRARY"):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
        elif keyword in LEF_SKIPPED or keyword.startswith("ANTENNA"):
            continue
        else:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    if not macro["name"] or not macro["size"]:
        raise Unparsed(f"{path}: no macro with a size")
    return macro


def read_layout_pins(path):
    """Die area and pins of a DEF, each with its rectangles by layer in microns"""
    units = None
    die = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", stripped)]
            elif re.match(r"PINS \d+ ;", stripped):
                in_pins = True
            elif stripped == "END PINS":
                break
            elif in_pins:
                statement += " " + stripped
                if stripped.endswith(";"):
                    pins.update([parse_pin(statement, units, number)])
                    statement = ""
    if die is None or not pins:
        raise Unparsed(f"{path}: no die area or no pins")
    return die, pins


def parse_pin(text, units, number):
    name = text.split()[1]
    pin = {"direction": None, "use": "SIGNAL", "rects": set()}
    shapes = []
    for part in text.split(" + ")[1:]:
        words = part.replace(";", "").split()
        if words[0] in ("NET", "SPECIAL", "PORT"):
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            values = [int(value) for value in words[2:] if value not in "()"]
            if len(values) != 4:
                raise Unparsed(f"DEF line {number}: pin {name}: {part.strip()}")
            shapes.append((words[1], values))
        elif words[0] in ("FIXED", "PLACED"):
            x, y = (int(value) for value in re.findall(r"-?\d+", part)[:2])
            orientation = words[-1]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"DEF line {number}: pin {name} has orientation {orientation}")
            flip_x, flip_y = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in shapes:
                xs = sorted((x + flip_x * x1, x + flip_x * x2))
                ys = sorted((y + flip_y * y1, y + flip_y * y2))
                pin["rects"].add((layer, round(xs[0] / units, 4), round(ys[0] / units, 4),
                                  round(xs[1] / units, 4), round(ys[1] / units, 4)))
            shapes = []
        else:
            raise Unparsed(f"DEF line {number}: pin {name}: {part.strip()}")
    return name, pin


def edges(rects, width, height):
    found = set()
    for _, x1, y1, x2, y2 in rects:
        if x1 <= 0:
            found.add("west")
        if x2 >= width:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= height:
            found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--symmetry", default="", help="the symmetry that the abstract must declare, such as Y")
    arguments = parser.parse_args()
    misses = []

    # Read both views
    try:
        print(f"abstract: reading {arguments.lef}")
        macro = read_abstract(arguments.lef)
        print(f"abstract: reading the pins of {arguments.def_file}")
        die, layout_pins = read_layout_pins(arguments.def_file)
        settings = read_settings(arguments.settings)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"abstract: FAIL, {error}")
        return 1

    # Size and origin
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"abstract: {macro['name']} is {macro['size'][0]:g} x {macro['size'][1]:g} um, the die {width:g} x {height:g} um")
    if macro["size"] != (width, height) or macro["origin"] != (0.0, 0.0) or die[:2] != [0.0, 0.0]:
        misses.append(f"size {macro['size']} at {macro['origin']} against the die {die}")

    # Symmetry, which must be exactly the one that the slot allows
    wanted = tuple(sorted(arguments.symmetry.split()))
    declared = " ".join(macro["symmetry"]) or "none"
    print(f"abstract: symmetry {declared}, expected {' '.join(wanted) or 'none'}")
    if macro["symmetry"] != wanted:
        misses.append(f"the abstract declares symmetry {declared}, not {' '.join(wanted) or 'none'}")

    # Names, directions, uses and shapes of the pins
    pins = macro["pins"]
    for name in sorted(set(layout_pins) - set(pins)):
        misses.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(pins) - set(layout_pins)):
        misses.append(f"pin {name} of the abstract is not in the layout")
    shared = sorted(set(pins) & set(layout_pins))
    for name in shared:
        for key in ("direction", "use"):
            if pins[name][key] != layout_pins[name][key]:
                misses.append(f"pin {name} has {key} {pins[name][key]} in the abstract, {layout_pins[name][key]} in the layout")
        if pins[name]["rects"] != layout_pins[name]["rects"]:
            misses.append(f"pin {name} has {len(pins[name]['rects'])} shapes in the abstract that differ from the layout's "
                          f"{len(layout_pins[name]['rects'])}")
    print(f"abstract: {len(pins)} pins in the abstract, {len(layout_pins)} in the layout, "
          f"{len(shared)} compared by direction, use and shape")

    # Edges and layers: streams north and south, the rest west, supplies on the grid's top layer
    sides = pin_sides(settings)
    side_layers = {"north": settings["north_pin_layer"], "south": settings["south_pin_layer"],
                   "west": settings["west_pin_layer"]}
    counts = {"north": 0, "south": 0, "west": 0, "supply": 0}
    for name, pin in sorted(pins.items()):
        layers = {rect[0] for rect in pin["rects"]}
        if not pin["rects"]:
            misses.append(f"pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {arguments.supply_layer}:
                misses.append(f"supply pin {name} is on {', '.join(sorted(layers))}, not {arguments.supply_layer}")
            else:
                counts["supply"] += 1
            continue
        wanted = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), None)
        found = edges(pin["rects"], *macro["size"])
        if wanted is None or found != {wanted}:
            misses.append(f"pin {name} is on the {' and '.join(sorted(found)) or 'no'} edge, not {wanted}")
        elif layers != {side_layers[wanted]}:
            misses.append(f"pin {name} is on {', '.join(sorted(layers))}, not {side_layers[wanted]}")
        else:
            counts[wanted] += 1
    print(f"abstract: {counts['north']} pins north, {counts['south']} south and {counts['west']} west on their layers, "
          f"{counts['supply']} supply pins on {arguments.supply_layer}")

    for miss in misses[:20]:
        print(f"abstract: {miss}")
    if misses:
        print(f"abstract: FAIL, {len(misses)} misses")
        return 1
    print("abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
