#!/usr/bin/env python3
"""Figures of the final layout for chip integration"""

import argparse
import fnmatch
import re
import statistics
import sys

PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")

# Spare flops, which have their scan inputs tied and sit on no chain
SPARE_PATTERN = "spare_*"


class LayoutError(Exception):
    pass


def read_def(path):
    """Read the outline, pins, macros, supply straps and connectivity of a DEF file"""
    layout = {"pins": {}, "supply_pins": {}, "components": {}, "straps": [], "nets": {}, "rows": set(),
              "wire_box": None}
    section = None
    record = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(word) for word in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    layout["rows"].add((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    layout.setdefault("sections", []).append(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Collect one record of a section up to its closing semicolon
            record += line
            if not line.rstrip().endswith(";"):
                continue
            text, record = record, ""
            if section == "PINS":
                read_pin(text, layout)
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match:
                    name, master, x, y, orientation = match.groups()
                    layout["components"][name] = (master, int(x), int(y), orientation)
            elif section == "SPECIALNETS":
                net = text.split()[1]
                for layer, width, x1, y1, x2, y2 in re.findall(
                        r"(M[89])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text):
                    if int(width) > 0:
                        layout["straps"].append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "NETS":
                head, _, wires = text.partition(" + ")
                net = head.split()[1]
                layout["nets"][net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if not any(instance == "PIN" for instance, _ in layout["nets"][net]):
                    extend_box(layout, wires)
    for needed in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in layout.get("sections", []):
            raise LayoutError(f"{path} has no {needed} section")
    if "die" not in layout or "units" not in layout:
        raise LayoutError(f"{path} has no DIEAREA or UNITS")
    return layout


def extend_box(layout, wires):
    """Widen the box around the wires of nets that reach no pin"""
    xs = []
    ys = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wires):
        if x != "*":
            xs.append(int(x))
        if y != "*":
            ys.append(int(y))
    if not xs or not ys:
        return
    box = layout["wire_box"] or [min(xs), min(ys), max(xs), max(ys)]
    layout["wire_box"] = [min(box[0], min(xs)), min(box[1], min(ys)), max(box[2], max(xs)), max(box[3], max(ys))]


def read_sizes(paths):
    """Read the size of each macro in LEF files"""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_pin(text, layout):
    name = text.split()[1]
    shapes = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not shapes or not place:
        raise LayoutError(f"pin {name} has no shape or place")
    x, y = int(place.group(1)), int(place.group(2))
    boxes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in shapes]
    if "+ SPECIAL" in text:
        layout["supply_pins"][name] = boxes
    else:
        layout["pins"][name] = boxes[0]


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def group_of(name):
    base = name.split("[")[0]
    for prefix in ("mv_", "src_", "ref_", "cu_", "scan_in", "scan_out", "cfg_addr", "cfg_wdata", "cfg_rdata"):
        if base.startswith(prefix):
            return prefix.rstrip("_") + ("_*" if prefix.endswith("_") else "")
    return base


def report_outline(layout, unit):
    die = layout["die"]
    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    print(f"outline: die {width:.3f} x {height:.3f} um, aspect {width / height:.2f}")
    heights = sorted({y for _, y, _ in layout["rows"]})
    if len(heights) < 2:
        raise LayoutError("fewer than two rows found")
    row_height = min(later - earlier for earlier, later in zip(heights, heights[1:]))
    left = min(x for x, _, _ in layout["rows"])
    right = max(x + length for x, _, length in layout["rows"])
    bottom = min(y for _, y, _ in layout["rows"])
    top = max(y for _, y, _ in layout["rows"]) + row_height
    print(f"outline: core {(right - left) / unit:.3f} x {(top - bottom) / unit:.3f} um in {len(heights)} rows, "
          f"margins west {(left - die[0]) / unit:.3f}, south {(bottom - die[1]) / unit:.3f}, "
          f"east {(die[2] - right) / unit:.3f}, north {(die[3] - top) / unit:.3f} um")
    box = layout["wire_box"]
    if box is None:
        raise LayoutError("no routed wires found")
    print(f"outline: wires of nets without a pin keep west {(box[0] - die[0]) / unit:.3f}, south "
          f"{(box[1] - die[1]) / unit:.3f}, east {(die[2] - box[2]) / unit:.3f}, north {(die[3] - box[3]) / unit:.3f} um "
          f"from the edges, at their centre lines")


def report_macros(layout, unit, sizes):
    die = layout["die"]
    macros = {name: value for name, value in layout["components"].items() if value[0] in sizes}
    if not macros:
        raise LayoutError("no macros found")
    boxes = []
    for name, (master, x, y, orientation) in sorted(macros.items(), key=lambda item: item[1][1]):
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / unit, y / unit, x / unit + width, y / unit + height)
        boxes.append(box)
        print(f"macro: {name} {master} {orientation}, x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f} um")
    print(f"macro: {len(macros)} macros, orientations {' '.join(sorted({value[3] for value in macros.values()}))}, "
          f"x {min(box[0] for box in boxes):.3f} to {max(box[2] for box in boxes):.3f} um, nearest edges west "
          f"{min(box[0] for box in boxes) - die[0] / unit:.3f}, south {min(box[1] for box in boxes) - die[1] / unit:.3f}, "
          f"east {die[2] / unit - max(box[2] for box in boxes):.3f}, north {die[3] / unit - max(box[3] for box in boxes):.3f} um")
    return boxes


def report_pins(layout, unit, macro_boxes):
    die = layout["die"]

    # Find the pins on the north and south edges that lie over a macro
    over = [name for name, box in layout["pins"].items() if edge_of(box, die) in ("north", "south")
            and any(macro[0] < box[3] / unit and box[1] / unit < macro[2] for macro in macro_boxes)]
    print(f"pins: {len(over)} pins over a macro{', such as ' + over[0] if over else ''}")

    groups = {}
    for name, box in layout["pins"].items():
        groups.setdefault((edge_of(box, die), box[0], group_of(name)), []).append((name, box))
    if any(edge == "inside" for edge, _, _ in groups):
        raise LayoutError("a signal pin is not on the die edge")
    print(f"pins: {len(layout['pins'])} signal pins")
    for edge in ("north", "south", "west", "east"):
        keys = [key for key in groups if key[0] == edge]
        if not keys:
            print(f"pins: {edge} edge holds no pins")
            continue
        along = (lambda box: (box[1] + box[3]) / 2) if edge in ("north", "south") else (lambda box: (box[2] + box[4]) / 2)
        total = sum(len(groups[key]) for key in keys)
        print(f"pins: {edge} edge, {total} pins")
        for key in sorted(keys, key=lambda key: min(along(box) for _, box in groups[key])):
            members = sorted(groups[key], key=lambda member: along(member[1]))
            places = [along(box) / unit for _, box in members]
            steps = [later - earlier for earlier, later in zip(places, places[1:])]
            pitch = f"{statistics.median(steps):.3f}" if steps else "-"
            _, x1, y1, x2, y2 = members[0][1]
            print(f"pins:   {key[2]:10s} {key[1]} {len(members):4d} pins from {places[0]:8.3f} to {places[-1]:8.3f} um, "
                  f"pitch {pitch} um, shape {(x2 - x1) / unit:.3f} x {(y2 - y1) / unit:.3f} um")

            # Split the group where pins lie more than a micron apart
            first = 0
            for index in range(1, len(members) + 1):
                if index == len(members) or places[index] - places[index - 1] > 1.0:
                    print(f"pins:     {index - first:4d} from {places[first]:8.3f} to {places[index - 1]:8.3f} um, "
                          f"{members[first][0]} to {members[index - 1][0]}")
                    first = index


def report_supply(layout, unit):
    for net in ("VDD", "VSS"):
        boxes = layout["supply_pins"].get(net)
        if not boxes:
            raise LayoutError(f"no supply pin {net}")
        full = sorted({(layer, x1, x2) for layer, x1, y1, x2, y2 in boxes if y2 - y1 > 1000})
        centres = [(x1 + x2) / 2 / unit for _, x1, x2 in full]
        steps = [later - earlier for earlier, later in zip(centres, centres[1:])]
        layers = " ".join(sorted({layer for layer, _, _ in full}))
        print(f"supply: {net} pin on {layers}, {len(full)} straps {(full[0][2] - full[0][1]) / unit:.3f} um wide, "
              f"centres {centres[0]:.3f} to {centres[-1]:.3f} um, pitch {statistics.median(steps):.3f} um")
    for layer in ("M8", "M9"):
        for net in ("VDD", "VSS"):
            straps = [strap for strap in layout["straps"] if strap[0] == net and strap[1] == layer]
            if not straps:
                raise LayoutError(f"no {layer} straps on {net}")
            horizontal = straps[0][4] == straps[0][6]
            centres = sorted((strap[4] if horizontal else strap[3]) / unit for strap in straps)
            steps = [later - earlier for earlier, later in zip(centres, centres[1:])]
            spans = {(strap[3], strap[5]) if horizontal else (strap[4], strap[6]) for strap in straps}
            low = min(span[0] for span in spans) / unit
            high = max(span[1] for span in spans) / unit
            print(f"straps: {layer} {net} {'horizontal' if horizontal else 'vertical'}, {len(straps)} straps "
                  f"{straps[0][2] / unit:.3f} um wide at {', '.join(f'{centre:.3f}' for centre in centres)} um, "
                  f"pitch {statistics.median(steps) if steps else 0:.3f} um, running {low:.3f} to {high:.3f} um")


def report_chains(layout):
    """Trace each scan chain from scan_in to scan_out through buffers, counting flops and lockup latches"""
    pins_of = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            pins_of.setdefault(instance, {})[pin] = net
    master_of = {name: value[0] for name, value in layout["components"].items()}

    def next_stage(net, seen):
        """Find the scan input, latch or output port that a net reaches through buffers"""
        found = []
        waiting = [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = master_of.get(instance, "")
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", instance))
                elif master.startswith(PASS_THROUGH) and pin == "A" and "Y" in pins_of.get(instance, {}):
                    waiting.append(pins_of[instance]["Y"])
        return found

    chains = 0
    lengths = []
    latches = []
    while True:
        start = f"scan_in[{chains}]"
        nets = [net for net, terminals in layout["nets"].items() if ("PIN", start) in terminals]
        if not nets:
            break
        net = nets[0]
        flops = 0
        before_latch = None
        seen = set()
        while True:
            found = next_stage(net, seen)
            if len(found) != 1:
                raise LayoutError(f"chain {chains}: {len(found)} next stages after {flops} flops")
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{chains}]":
                    raise LayoutError(f"chain {chains} ends at {name}")
                break
            if kind == "latch":
                before_latch = flops
                latches.append(name)
                net = pins_of[name]["Q"]
                continue
            flops += 1
            net = pins_of[name]["QN"]
        lengths.append(flops)
        latch = f", lockup latch after flop {before_latch}" if before_latch is not None else ""
        print(f"scan: chain {chains:2d} {flops} flops{latch}")
        chains += 1
    if not lengths:
        raise LayoutError("no scan chains found")
    flop_total = sum(1 for name, master in master_of.items()
                     if master.startswith("SDF") and not fnmatch.fnmatchcase(name, SPARE_PATTERN))
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"scan: {chains} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}%, "
          f"{sum(lengths)} of {flop_total} scan flops on a chain, lockup latches {' '.join(latches) or 'none'}")
    if sum(lengths) != flop_total:
        raise LayoutError(f"{flop_total - sum(lengths)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final layout DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    arguments = parser.parse_args()
    print(f"layout: reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    unit = layout["units"]
    print(f"layout: {len(layout['components'])} components, {len(layout['nets'])} nets")
    report_outline(layout, unit)
    sizes = read_sizes(arguments.lef)
    if not sizes:
        raise LayoutError("the LEF files hold no macro sizes")
    macro_boxes = report_macros(layout, unit, sizes)
    report_pins(layout, unit, macro_boxes)
    report_supply(layout, unit)
    report_chains(layout)
    print("layout: done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LayoutError) as error:
        print(f"layout: FAIL, {error}")
        sys.exit(1)
