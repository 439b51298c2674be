#!/usr/bin/env python3
# Spacing of re-routed nets to the clock wires

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser(description="Measure how close the wires of the listed nets come to the wires of "
                                 "nets with a non-default rule, against that rule's spacing.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="a file whose lines start with a net name")
parser.add_argument("--tech", required=True, help="technology LEF, for the default wire widths")
parser.add_argument("--report", help="file for every wire pair closer than its rule asks")
args = parser.parse_args()

BIN = 5000


def fail(reason):
    print(f"ndr_spacing: FAIL, {reason}")
    sys.exit(1)


# Default widths by layer
widths = {}
layer = None
for line in open(args.tech):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) > 1:
        layer = words[1]
    elif words[:1] == ["WIDTH"] and layer and layer not in widths:
        widths[layer] = float(words[1].rstrip(";"))
    elif words[:1] == ["END"]:
        layer = None

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    fail(f"{args.def_file} gives no distance units")
scale = int(units.group(1))
widths = {name: round(value * scale) for name, value in widths.items()}

# Non-default rules: width and spacing by layer
rules = {}
section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
if section:
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing
                       in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", entry)}
if not rules:
    fail(f"{args.def_file} has no non-default rule")

# Wire shapes of every routed net, as rectangles on their layers; vias are left out
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def shapes(entry, rule):
    found = []
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", entry, re.S)
    if not routing:
        return found
    for statement in re.split(r"\s+NEW\s+", routing.group(1).rstrip(" ;\n")):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words[:3]
        width = widths.get(layer)
        if rule and not taper and layer in rules[rule]:
            width = rules[rule][layer][0]
        if width is None:
            continue
        points = []
        last = None
        for x, y in point.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        patch = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        if patch and points:
            x, y = points[0]
            offsets = [int(value) for value in patch.groups()]
            found.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3], taper))
        elif len(points) == 2:
            (x1, y1), (x2, y2) = points
            half = width // 2
            found.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, taper))
    return found


nets_section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not nets_section:
    fail(f"{args.def_file} has no NETS section")
listed = {line.split()[0] for line in open(args.nets) if line.strip()}
if not listed:
    fail(f"{args.nets} lists no net")
ruled = collections.defaultdict(list)
checked = {}
skipped = []
for entry in re.split(r"\n\s*- ", nets_section.group(1))[1:]:
    name = entry.split()[0]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    rule = rule.group(1) if rule else None
    if rule and rule not in rules:
        fail(f"net {name} names the unknown rule {rule}")
    if name in listed and rule:
        skipped.append(name)
    elif name in listed:
        checked[name] = shapes(entry, rule)
    if rule:
        for shape in shapes(entry, rule):
            if not shape[5]:
                for column in range(shape[1] // BIN, shape[3] // BIN + 1):
                    ruled[(shape[0], column)].append((name, rule, shape))
missing = sorted(listed - set(checked) - set(skipped))
if missing:
    fail(f"{len(missing)} listed nets are not in {args.def_file}, such as {', '.join(missing[:3])}")
print(f"ndr_spacing: {len(checked)} listed nets with {sum(len(found) for found in checked.values())} wire shapes, "
      f"against the wires of {len({entry[0] for entries in ruled.values() for entry in entries})} nets with a rule; "
      f"{len(skipped)} listed nets carry a rule of their own and are left out")

# Every listed shape against the ruled shapes near it on its layer
close = []
for name, found in sorted(checked.items()):
    for layer, x1, y1, x2, y2, _ in found:
        seen = set()
        for column in range(x1 // BIN - 1, x2 // BIN + 2):
            for other, rule, shape in ruled.get((layer, column), []):
                if other == name or (other, shape) in seen:
                    continue
                seen.add((other, shape))
                dx = max(0, shape[1] - x2, x1 - shape[3])
                dy = max(0, shape[2] - y2, y1 - shape[4])
                gap = math.hypot(dx, dy)
                needed = rules[rule][layer][1]
                if gap < needed:
                    close.append((gap, needed, layer, name, other))
if args.report:
    with open(args.report, "w") as report:
        for gap, needed, layer, name, other in sorted(close):
            report.write(f"{layer} {name} {other} {gap / scale:.3f} um, rule {needed / scale:.3f} um\n")
if close:
    worst = min(close)
    print(f"ndr_spacing: FAIL, {len(close)} wire pairs closer than their rule, the closest {worst[3]} to "
          f"{worst[4]} on {worst[2]} at {worst[0] / scale:.3f} um against {worst[1] / scale:.3f} um")
    sys.exit(1)
print("ndr_spacing: PASS, every listed wire keeps its rule's spacing from the clock wires")
