#!/usr/bin/env python3
"""Pins, die and core of a layout against the pin list"""

import argparse
import re
import sys

from check_abstract import Unparsed, parse_pin


def read_pin_list(path):
    """Die, core, signal pins and supply pin shapes of the pin list, in microns"""
    listed = {"pins": {}, "supplies": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] in ("die", "core") and len(words) == 5 and words[0] not in listed:
                    listed[words[0]] = [float(value) for value in words[1:]]
                elif words[0] == "pin" and len(words) == 8 and words[1] not in listed["pins"]:
                    listed["pins"][words[1]] = {"direction": words[2], "layer": words[3],
                                                "rect": [float(value) for value in words[4:]]}
                elif words[0] == "supply" and len(words) == 9:
                    supply = listed["supplies"].setdefault(words[1], {"direction": words[2], "use": words[3],
                                                                      "shapes": []})
                    supply["shapes"].append((words[4], [float(value) for value in words[5:]]))
                else:
                    raise ValueError
            except ValueError:
                raise Unparsed(f"line {number} of {path} can't be read: {line.strip()}")
    for kind in ("die", "core"):
        if kind not in listed:
            raise Unparsed(f"{path} has no {kind}")
    return listed


def read_layout(path, row_height):
    """Die, core as the box around the rows, and pins of a DEF, in microns"""
    units = None
    die = None
    rows = []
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
            elif stripped.startswith("ROW "):
                found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", stripped)
                if not found:
                    raise Unparsed(f"DEF line {number}: {stripped}")
                x, y, count, step = (int(value) for value in found.groups())
                rows.append((x / units, y / units, (x + count * step) / units, y / units + row_height))
            elif re.match(r"PINS \d+ ;", stripped):
                in_pins = True
            elif stripped == "END PINS":
                break
            elif in_pins:
                statement += " " + stripped
                if stripped.endswith(";"):
                    pins.update([parse_pin(statement, units, number)])
                    statement = ""
    if die is None or not rows or not pins:
        raise Unparsed(f"{path}: no die area, no rows or no pins")
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows)]
    return die, core, pins


def rounded(values):
    return tuple(round(value, 4) for value in values)


def describe(rects):
    """First two shapes of a pin, as layer and corners"""
    return ", ".join(" ".join([rect[0]] + [f"{value:g}" for value in rect[1:]]) for rect in rects[:2]) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--row-height", required=True, type=float, help="height of the rows' site in um")
    arguments = parser.parse_args()
    misses = []

    # Read the list and the layout
    try:
        print(f"pins: reading {arguments.list}")
        listed = read_pin_list(arguments.list)
        print(f"pins: reading the die, rows and pins of {arguments.def_file}")
        die, core, pins = read_layout(arguments.def_file, arguments.row_height)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"pins: FAIL, {error}")
        return 1

    # Die and core
    for name, layout, wanted in (("die", die, listed["die"]), ("core", core, listed["core"])):
        text = " ".join(f"{value:g}" for value in rounded(layout))
        print(f"pins: {name} {text} um")
        if rounded(layout) != rounded(wanted):
            misses.append(f"the {name} is {text} um, not {' '.join(f'{value:g}' for value in wanted)} as listed")

    # Every pin by direction, use, layer and shape, which also holds the order on each edge
    wanted = {name: {"direction": pin["direction"], "use": "SIGNAL", "rects": {(pin["layer"],) + rounded(pin["rect"])}}
              for name, pin in listed["pins"].items()}
    for name, supply in listed["supplies"].items():
        wanted[name] = {"direction": supply["direction"], "use": supply["use"],
                        "rects": {(layer,) + rounded(rect) for layer, rect in supply["shapes"]}}
    for name in sorted(set(pins) - set(wanted)):
        misses.append(f"pin {name} of the layout is not in the list")
    for name in sorted(set(wanted) - set(pins)):
        misses.append(f"pin {name} of the list is missing from the layout")
    shared = sorted(set(pins) & set(wanted))
    for name in shared:
        for key in ("direction", "use"):
            if pins[name][key] != wanted[name][key]:
                misses.append(f"pin {name} has {key} {pins[name][key]} in the layout, {wanted[name][key]} in the list")
        extra = sorted(pins[name]["rects"] - wanted[name]["rects"])
        lacking = sorted(wanted[name]["rects"] - pins[name]["rects"])
        if extra or lacking:
            misses.append(f"pin {name} has {describe(extra)} in the layout where the list has {describe(lacking)}")
    print(f"pins: {len(pins)} pins in the layout, {len(wanted)} in the list, {len(shared)} compared by direction, use, "
          f"layer and shape")

    for miss in misses[:20]:
        print(f"pins: {miss}")
    if misses:
        print(f"pins: FAIL, {len(misses)} misses")
        return 1
    print("pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
