#!/usr/bin/env python3
# Spacing of signal wires to the clock wires

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser(description="Measure how close the wires of signal nets come to the wires of nets "
                                 "with a non-default rule, against that rule's spacing.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", help="a file whose lines start with a net name; without it every signal net without "
                    "a rule of its own is measured")
parser.add_argument("--tech", required=True, help="technology LEF, for the default wire widths")
parser.add_argument("--report", help="file for every wire pair closer than its rule asks")
parser.add_argument("--taper-limit", type=float, default=1.0,
                    help="length in um from which a tapered clock wire is held to its rule, as the wire beyond a pin's "
                         "stub; shorter tapers, where the router meets a pin, are reported and not counted")
args = parser.parse_args()

# Index cells of 1 um on each layer
BIN = 1000

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLAIN_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "NONDEFAULTRULE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(reason):
    print(f"ndr_spacing: FAIL, {reason}")
    sys.exit(1)


class Unreadable(Exception):
    pass


# Read the technology LEF
lef = open(args.tech).read()

# Drop strings and comments
lef = re.sub(r'"[^"]*"', " ", lef)
lef = re.sub(r"#[^\n]*", " ", lef)

# Take the default widths of the routing layers and the names of the kit's vias
words = lef.split()
widths = {}
vias = set()
index = 0
while index < len(words):
    word = words[index]
    if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(words):
        name = words[index + 1]
        end = index + 2
        while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
            end += 1
        body = words[index + 2:end]
        if word == "VIA":
            vias.add(name)
        if word == "LAYER" and "ROUTING" in body[:3]:
            start = True
            for position, token in enumerate(body):
                if start and token == "WIDTH":
                    widths[name] = float(body[position + 1])
                    break
                start = token == ";"
        index = end + 2
    elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
        end = index + 1
        while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == word):
            end += 1
        index = end + 2
    else:
        index += 1
if not widths:
    fail(f"{args.tech} gives no routing layer a width")

# Header sections of the layout
text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    fail(f"{args.def_file} gives no distance units")
scale = int(units.group(1))
widths = {name: round(value * scale) for name, value in widths.items()}
section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
if section:
    vias.update(re.findall(r"^\s*- (\S+)", section.group(1), re.M))

# Non-default rules: width and spacing by layer
rules = {}
section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
if section:
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        rules[name] = {}
        for statement in entry.split("+ ")[1:]:
            words = statement.split()
            if words[0] != "LAYER":
                continue
            found = re.fullmatch(r"LAYER (\S+) WIDTH (\d+) SPACING (\d+)", " ".join(words).rstrip(" ;"))
            if not found:
                fail(f"rule {name} has a layer entry that can't be read: {' '.join(words)}")
            rules[name][found.group(1)] = (int(found.group(2)), int(found.group(3)))
if not rules:
    fail(f"{args.def_file} has no non-default rule")
rule_widths = {None: widths}
for name, layers in rules.items():
    rule_widths[name] = {**widths, **{layer: width for layer, (width, _) in layers.items() if layer in widths}}


def number(token, net):
    if token.isdigit() or token[:1] == "-" and token[1:].isdigit():
        return int(token)
    raise Unreadable(f"net {net}: coordinate {token} can't be read")


def point(words, position, last, net):
    """A point ( x y [extension] ) of a path, with * for the last coordinate"""
    if words[position + 3:position + 4] == [")"]:
        end = position + 3
    elif words[position + 4:position + 5] == [")"]:
        end = position + 4
    else:
        end = len(words)
    values = words[position + 1:end]
    if end == len(words):
        raise Unreadable(f"net {net}: a point ( {' '.join(values)} ) can't be read")
    if "*" in values and last is None:
        raise Unreadable(f"net {net}: a path starts with *")
    x = last[0] if values[0] == "*" else number(values[0], net)
    y = last[1] if values[1] == "*" else number(values[1], net)
    extension = number(values[2], net) if len(values) == 3 else None
    return (x, y, extension), end + 1


def statement_shapes(words, rule, net):
    """Rectangles of one path statement: layer, corners, tapered and kind (wire or patch); vias are left out"""
    layer = words[0]
    position = 1
    taper = False
    width = widths.get(layer)
    if width is None:
        raise Unreadable(f"net {net}: layer {layer} is no routing layer of the technology")
    if position < len(words) and words[position] == "TAPER":
        taper = True
        position += 1
    elif position < len(words) and words[position] == "TAPERRULE":
        taper = True
        taper_rule = words[position + 1] if position + 1 < len(words) else None
        if taper_rule not in rules or layer not in rules[taper_rule]:
            raise Unreadable(f"net {net}: taper rule {taper_rule} has no width on {layer}")
        width = rules[taper_rule][layer][0]
        position += 2
    elif rule and layer in rules[rule]:
        width = rules[rule][layer][0]
    if position < len(words) and words[position] == "STYLE":
        raise Unreadable(f"net {net}: wire styles can't be read")
    half = width // 2

    # Walk the points, patches and vias
    found = []
    last = None
    after_via = False
    items = 0
    while position < len(words):
        word = words[position]
        if word == "MASK":
            position += 2
            continue
        if word == "(":
            corner, position = point(words, position, last, net)
            if after_via:
                raise Unreadable(f"net {net}: a path on {layer} goes on past a via")
            if last is not None:
                (x1, y1, start), (x2, y2, end) = last, corner
                if x1 != x2 and y1 != y2:
                    raise Unreadable(f"net {net}: a wire on {layer} runs diagonal")
                start = half if start is None else start
                end = half if end is None else end
                if (x1, y1) > (x2, y2):
                    (x1, y1, start), (x2, y2, end) = (x2, y2, end), (x1, y1, start)
                if x1 == x2:
                    found.append((layer, x1 - half, y1 - start, x2 + half, y2 + end, taper, "wire"))
                else:
                    found.append((layer, x1 - start, y1 - half, x2 + end, y2 + half, taper, "wire"))
                items += 1
            last = corner
        elif word == "RECT":
            values = words[position + 1:position + 7]
            if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise Unreadable(f"net {net}: a patch on {layer} can't be read")
            x1, y1, x2, y2 = (number(value, net) for value in values[1:5])
            found.append((layer, last[0] + min(x1, x2), last[1] + min(y1, y2), last[0] + max(x1, x2),
                          last[1] + max(y1, y2), taper, "patch"))
            items += 1
            position += 7
        elif word == "VIRTUAL":
            if position + 1 >= len(words) or words[position + 1] != "(":
                raise Unreadable(f"net {net}: a virtual point on {layer} can't be read")
            last, position = point(words, position + 1, last, net)
        elif word in vias:
            if last is None:
                raise Unreadable(f"net {net}: via {word} has no point")
            after_via = True
            items += 1
            position += 2 if position + 1 < len(words) and words[position + 1] in ORIENTS else 1
        else:
            raise Unreadable(f"net {net}: '{word}' in a path on {layer} can't be read")
    if not items:
        raise Unreadable(f"net {net}: a path on {layer} has neither wire, patch nor via")
    return found


def read_net(entry):
    """Name, use, rule and wire shapes of one net entry of NETS"""
    parts = re.split(r"\s\+\s", entry)
    head = parts[0].split()
    if len(head) < 2 or head[0] != "-":
        raise Unreadable(f"an entry starting '{' '.join(head[:3])}' can't be read")
    net = head[1]

    # Join a connection's + SYNTHESIZED back to it
    options = []
    for part in parts[1:]:
        if part.split()[:2] == ["SYNTHESIZED", ")"] and not options:
            head.extend(["+"] + part.split())
        else:
            options.append(part)

    # Check the connections
    position = 2
    while position < len(head):
        if head[position] == "MUSTJOIN":
            position += 1
        end = position
        while end < len(head) and head[end] != ")":
            end += 1
        inside = head[position + 1:end]
        if head[position:position + 1] != ["("] or end == len(head) or \
                not (len(inside) == 2 or inside[2:] == ["+", "SYNTHESIZED"]):
            raise Unreadable(f"net {net}: a connection can't be read")
        position = end + 1

    # Read the options and the wiring
    use = "SIGNAL"
    rule = None
    statements = []
    for option in options:
        key, _, rest = option.strip().partition(" ")
        if key in WIRING:
            statements.extend(re.split(r"\sNEW\s", rest))
            continue
        values = rest.split()
        if key == "PROPERTY" or (key == "FIXEDBUMP" and not values):
            pass
        elif key in PLAIN_OPTIONS and len(values) == 1:
            if key == "USE":
                use = values[0]
            elif key == "NONDEFAULTRULE":
                rule = values[0]
        else:
            raise Unreadable(f"net {net}: '+ {key}' can't be read")
    if rule and rule not in rules:
        raise Unreadable(f"net {net} names the unknown rule {rule}")

    # Take the common forms first: a straight wire between two points, and a via at one point
    found = []
    table = rule_widths[rule]
    for statement in statements:
        words = statement.split()
        try:
            if len(words) == 6 and words[1] == "(" and words[4] == ")" and words[5] in vias:
                x, y = int(words[2]), int(words[3])
                continue
            if len(words) == 9 and words[0] in table and words[1] == "(" and words[4] == ")" and words[5] == "(" \
                    and words[8] == ")":
                x1 = int(words[2])
                y1 = int(words[3])
                x2 = x1 if words[6] == "*" else int(words[6])
                y2 = y1 if words[7] == "*" else int(words[7])
                if x1 == x2 or y1 == y2:
                    half = table[words[0]] // 2
                    found.append((words[0], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                  max(y1, y2) + half, False, "wire"))
                    continue
        except ValueError:
            pass
        if not words:
            raise Unreadable(f"net {net}: an empty path")
        found.extend(statement_shapes(words, rule, net))
    return net, use, rule, found


# Read every net of NETS, and fail on a construct that can't be read
nets_section = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
if not nets_section:
    fail(f"{args.def_file} has no NETS section")
special = re.search(r"\nSPECIALNETS (\d+) ;", text)
special = int(special.group(1)) if special else 0
nets = []
entries = re.split(r"\s;(?=\s|$)", nets_section.group(2))
try:
    if entries[-1].strip():
        raise Unreadable(f"the last entry of NETS, {' '.join(entries[-1].split()[:2])}, has no end")
    for entry in entries[:-1]:
        nets.append(read_net(entry))
except Unreadable as error:
    fail(str(error))
del text
if len(nets) != int(nets_section.group(1)):
    fail(f"NETS declares {nets_section.group(1)} nets and holds {len(nets)}")

print(f"ndr_spacing: read {len(nets)} nets from NETS", flush=True)

# Split the nets into measured nets and the wires of nets with a rule, which the index keeps on their layer
ruled = collections.defaultdict(list)
ruled_nets = set()
ruled_shapes = 0
tapered_length = 0
checked = {}
skipped = []
supply = 0
listed = None
if args.nets:
    listed = {line.split()[0] for line in open(args.nets) if line.strip()}
    if not listed:
        fail(f"{args.nets} lists no net")
for name, use, rule, found in nets:
    if rule:
        for shape in found:
            if shape[5]:
                tapered_length += max(shape[3] - shape[1], shape[4] - shape[2]) if shape[6] == "wire" else 0
            else:
                ruled_nets.add(name)
                ruled_shapes += 1
            reach = 2 * rules[rule][shape[0]][1] if shape[0] in rules[rule] else 0
            for column in range((shape[1] - reach) // BIN, (shape[3] + reach) // BIN + 1):
                for row in range((shape[2] - reach) // BIN, (shape[4] + reach) // BIN + 1):
                    ruled[(shape[0], column, row)].append((name, rule, shape))
    if listed is not None:
        if name in listed and rule:
            skipped.append(name)
        elif name in listed:
            checked[name] = found
    elif use in ("POWER", "GROUND"):
        supply += 1
    elif not rule:
        checked[name] = found
segments = sum(len(found) for found in checked.values())
if listed is not None:
    missing = sorted(listed - set(checked) - set(skipped))
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.def_file}, such as {', '.join(missing[:3])}")
    print(f"ndr_spacing: {len(checked)} listed nets with {segments} wire shapes, against the wires of {len(ruled_nets)} "
          f"nets with a rule; {len(skipped)} listed nets carry a rule of their own and are left out")
else:
    print(f"ndr_spacing: {len(checked)} signal nets with {segments} wire shapes, against {ruled_shapes} wire shapes "
          f"of {len(ruled_nets)} nets with a rule; left out are {supply} supply nets of NETS, the special wiring of "
          f"{special} nets in SPECIALNETS and every via")

# Every measured shape against the ruled shapes near it on its layer
taper_limit = round(args.taper_limit * scale)
close = []
tapered = []
beside = 0
beside_nets = set()
for name, found in sorted(checked.items()):
    for layer, x1, y1, x2, y2, _, kind in found:
        seen = set()
        near = False
        for column in range(x1 // BIN, x2 // BIN + 1):
            for row in range(y1 // BIN, y2 // BIN + 1):
                for other, rule, shape in ruled.get((layer, column, row), ()):
                    if other == name or id(shape) in seen:
                        continue
                    seen.add(id(shape))
                    needed = rules[rule].get(layer, (0, 0))[1]
                    dx = max(0, shape[1] - x2, x1 - shape[3])
                    dy = max(0, shape[2] - y2, y1 - shape[4])
                    if dx >= 2 * needed or dy >= 2 * needed:
                        continue
                    gap = math.hypot(dx, dy)
                    length = max(shape[3] - shape[1], shape[4] - shape[2])
                    counted = not shape[5] or length >= taper_limit
                    if gap < 2 * needed and counted:
                        near = True
                    if gap < needed:
                        x = (max(x1, shape[1]) + min(x2, shape[3])) / 2
                        y = (max(y1, shape[2]) + min(y2, shape[4])) / 2
                        pair = (gap, needed, layer, name, other, kind, shape[6], x, y)
                        if counted:
                            close.append(pair)
                        else:
                            tapered.append(pair + (length,))
        if near:
            beside += 1
            beside_nets.add(name)
print(f"ndr_spacing: {beside} wire shapes of {len(beside_nets)} nets lie within twice the rule's spacing of a clock "
      f"wire, {len({entry[3] for entry in close})} nets closer than the rule's spacing")

# Short tapers keep the default rule where the router meets a pin, so pairs beside them are reported and not counted
print(f"ndr_spacing: tapered clock wires, which keep the default rule, run {tapered_length / scale:.1f} um; those of "
      f"{args.taper_limit:g} um or more are held to the rule, and {len(tapered)} pairs beside shorter ones are closer "
      "than the rule and not counted")

# Pairs closer than the rule, closest first, then those beside tapered clock wires
if args.report:
    with open(args.report, "w") as report:
        for gap, needed, layer, name, other, kind, other_kind, x, y in sorted(close):
            report.write(f"{layer} {name} {other} {gap / scale:.3f} um, rule {needed / scale:.3f} um, "
                         f"{kind} to {other_kind} at ({x / scale:.3f}, {y / scale:.3f})\n")
        for gap, needed, layer, name, other, kind, other_kind, x, y, length in sorted(tapered):
            report.write(f"{layer} {name} {other} {gap / scale:.3f} um, rule {needed / scale:.3f} um, "
                         f"{kind} to tapered {other_kind} of {length / scale:.3f} um at ({x / scale:.3f}, "
                         f"{y / scale:.3f}), not counted\n")
if close:
    worst = min(close)
    layers = collections.Counter(entry[2] for entry in close)
    print(f"ndr_spacing: pairs by layer: {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    print(f"ndr_spacing: FAIL, {len(close)} wire pairs closer than their rule, the closest {worst[3]} to "
          f"{worst[4]} on {worst[2]} at {worst[0] / scale:.3f} um against {worst[1] / scale:.3f} um")
    sys.exit(1)
if listed is not None:
    print("ndr_spacing: PASS, every listed wire keeps its rule's spacing from the clock wires")
else:
    print("ndr_spacing: PASS, every signal wire keeps its rule's spacing from the clock wires beyond their pins' tapers")
