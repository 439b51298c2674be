#!/usr/bin/env python3
"""IR drop along the rails"""

import argparse
import bisect
import csv
import os
import re
import struct
import sys
import zlib

import numpy

from check_layout import read_settings
from netlist import ViewError, lef_classes, lef_sizes, open_text

NETS = ("VDD", "VSS")
ROTATED = {"E", "W", "FE", "FW"}

# A rail end lies beside a bank when its gap to the bank's edge is at most the halo and this much more, in microns
EDGE_SLACK = 0.5

# Rail centres and ends are matched to the nanometre
TOLERANCE = 0.001


class ReportError(Exception):
    pass


def log(text):
    print(f"ir_report: {text}", flush=True)


# Layout

class Layout:
    def __init__(self, die, core, macros):
        self.die = die
        self.core = core
        self.macros = macros


def def_point(words, index, last):
    """A DEF point ( x y ), where * repeats the last point's value"""
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError
    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
    return x, y


def read_def(path, blocks, sizes):
    """Die, core, macro boxes and the rails of each supply net, in microns"""
    units = None
    die = None
    rows = []
    macros = {}
    rails = []
    section = None
    net = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                section = words[0]
                continue
            try:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(value / units for value in def_point(words, 1, None) + def_point(words, 5, None))
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    rows.append((x / units, y / units, (x + count * step) / units))
                elif section == "COMPONENTS" and words[0] == "-" and words[2] in blocks:
                    place = words.index("(", 3)
                    x, y = def_point(words, place, None)
                    width, height = sizes[words[2]]
                    if words[place + 4] in ROTATED:
                        width, height = height, width
                    macros[words[1].replace("\\", "")] = (x / units, y / units, x / units + width, y / units + height)
                elif section == "SPECIALNETS" and words[0] == "-":
                    net = words[1]
                elif section == "SPECIALNETS" and net in NETS and "FOLLOWPIN" in words:
                    start = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                    layer, width = words[start + 1], int(words[start + 2])
                    place = words.index("(")
                    if len(words) < place + 8 or words[place + 4] != "(":
                        continue
                    first = def_point(words, place, None)
                    second = def_point(words, place + 4, first)
                    if first[1] != second[1]:
                        continue
                    rails.append((net, layer, first[1] / units, min(first[0], second[0]) / units,
                                  max(first[0], second[0]) / units, width / units))
            except (ValueError, IndexError, KeyError, TypeError):
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
    if die is None or not rows:
        raise ReportError(f"{path} has no die area or no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows))
    return die, core, macros, rails


def read_rails(path):
    """Rails listed by the drop analysis: net, layer and box in microns"""
    rails = []
    with open(path) as lines:
        header = lines.readline().split()
        if header != ["net", "layer", "x1", "y1", "x2", "y2"]:
            raise ReportError(f"{path}: the header is not 'net layer x1 y1 x2 y2'")
        for number, line in enumerate(lines, 2):
            words = line.split()
            try:
                net, layer = words[0], words[1]
                x1, y1, x2, y2 = (float(word) for word in words[2:6])
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            if x2 - x1 > y2 - y1:
                rails.append((net, layer, (y1 + y2) / 2, x1, x2, y2 - y1))
    return rails


# Rails and their ends

class Rails:
    """Merged rails of one net by layer and centre, and the place that each end lies beside"""

    def __init__(self, rails, net, layout, halo):
        pieces = {}
        for rail_net, layer, centre, x1, x2, width in rails:
            if rail_net == net:
                pieces.setdefault((layer, round(centre / TOLERANCE)), []).append((x1, x2, width))
        if not pieces:
            raise ReportError(f"no rails of {net}")
        self.lines = {}
        self.centres = {}
        for (layer, centre), spans in pieces.items():
            spans.sort()
            merged = []
            for x1, x2, width in spans:
                if merged and x1 <= merged[-1][1] + TOLERANCE:
                    merged[-1][1] = max(merged[-1][1], x2)
                else:
                    merged.append([x1, x2, width])
            y = centre * TOLERANCE
            self.lines[(layer, centre)] = [(x1, x2, width, self.end_place(x1, y, "west", layout, halo),
                                            self.end_place(x2, y, "east", layout, halo)) for x1, x2, width in merged]
            self.centres.setdefault(layer, []).append(centre)
        for layer in self.centres:
            self.centres[layer].sort()
        self.count = sum(len(spans) for spans in self.lines.values())

    @staticmethod
    def end_place(x, y, side, layout, halo):
        """The bank edge, core edge or other place at a rail's west or east end"""
        for name, (left, bottom, right, top) in layout.macros.items():
            if not bottom - halo - TOLERANCE <= y <= top + halo + TOLERANCE:
                continue
            if side == "west" and -TOLERANCE <= x - right <= halo + EDGE_SLACK:
                return ("bank", name, "east")
            if side == "east" and -TOLERANCE <= left - x <= halo + EDGE_SLACK:
                return ("bank", name, "west")
        edge = layout.core[0] if side == "west" else layout.core[2]
        if abs(x - edge) <= EDGE_SLACK:
            return ("core", side)
        return ("other", side)

    def find(self, layer, x, y):
        """The rail span that holds a node, or None"""
        centres = self.centres.get(layer)
        if not centres:
            return None
        key = round(y / TOLERANCE)
        index = bisect.bisect_left(centres, key)
        for centre in centres[max(index - 1, 0):index + 1]:
            for x1, x2, width, west, east in self.lines[(layer, centre)]:
                if abs(key - centre) * TOLERANCE <= width / 2 + TOLERANCE and x1 - TOLERANCE <= x <= x2 + TOLERANCE:
                    return x1, x2, west, east
        return None


# Voltages

class Node:
    __slots__ = ("name", "layer", "x", "y", "drop")

    def __init__(self, name, layer, x, y, drop):
        self.name = name
        self.layer = layer
        self.x = x
        self.y = y
        self.drop = drop


COLUMNS = {"instance": "instance", "terminal": "terminal", "layer": "layer", "x location": "x", "y location": "y",
           "voltage": "voltage"}


def read_voltages(path, net, supply):
    """Each node of the drop analysis's voltage file, with its drop from the ideal supply"""
    nodes = []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None:
            raise ReportError(f"{path} is empty")
        columns = {COLUMNS[title.strip().lower()]: index for index, title in enumerate(header)
                   if title.strip().lower() in COLUMNS}
        missing = sorted(set(COLUMNS.values()) - set(columns))
        if missing:
            raise ReportError(f"{path}: the header has no column for {', '.join(missing)}")
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row[columns["voltage"]])
                x, y = float(row[columns["x"]]), float(row[columns["y"]])
                name = f"{row[columns['instance']]}/{row[columns['terminal']]}".replace("\\", "")
                layer = row[columns["layer"]]
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: cannot read '{','.join(row)}'")
            if not -supply <= volts <= 2 * supply:
                raise ReportError(f"{path}:{number}: {volts} V is no voltage of a {supply} V supply")
            nodes.append(Node(name, layer, x, y, supply - volts if net == "VDD" else volts))
    if not nodes:
        raise ReportError(f"{path} holds no node")
    return nodes


# Drop by place

class Worst:
    def __init__(self):
        self.count = 0
        self.node = None

    def add(self, node):
        self.count += 1
        if self.node is None or node.drop > self.node.drop:
            self.node = node


def place_key(place):
    """Sort key and title of a place"""
    if place[0] == "bank":
        return (1, place[1], place[2]), f"{place[1]} {place[2]} edge"
    if place[0] == "core":
        return (2, place[1]), f"core {place[1]} end"
    return (3, place[1]), f"other {place[1]} ends"


def drops_by_place(nodes, rails, distance):
    """Worst node overall, by rail end place, at all row ends and between them"""
    places = {}
    overall, ends, between = Worst(), Worst(), Worst()
    on_rails = 0
    for node in nodes:
        overall.add(node)
        span = rails.find(node.layer, node.x, node.y)
        if span is None:
            continue
        on_rails += 1
        x1, x2, west, east = span
        to_west, to_east = node.x - x1, x2 - node.x
        if min(to_west, to_east) > distance:
            between.add(node)
            continue
        place = west if to_west <= to_east else east
        places.setdefault(place, Worst()).add(node)
        ends.add(node)
    if not on_rails:
        raise ReportError("no node lies on a rail")
    return overall, places, ends, between, on_rails


# Pictures

# Rows of a 5 by 7 font, top first, with the most significant of five bits on the left
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11), "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    " ": (0,) * 7, ".": (0, 0, 0, 0, 0, 0x0C, 0x0C), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03), "-": (0, 0, 0, 0x1F, 0, 0, 0),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02), ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "_": (0, 0, 0, 0, 0, 0, 0x1F), ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0), "/": (0, 0x01, 0x02, 0x04, 0x08, 0x10, 0),
}

# Colour scale from no drop to the scale's top
COLOURS = ((0.0, (40, 60, 160)), (0.25, (30, 150, 220)), (0.5, (80, 190, 90)), (0.75, (245, 200, 50)),
           (1.0, (210, 40, 30)))


def colour(fraction):
    """Red, green and blue of each fraction in an array, between the scale's colours"""
    fraction = numpy.clip(fraction, 0.0, 1.0)
    stops = [stop for stop, _ in COLOURS]
    return numpy.stack([numpy.interp(fraction, stops, [rgb[channel] for _, rgb in COLOURS])
                        for channel in range(3)], axis=-1).astype(numpy.uint8)


def draw_text(pixels, text, left, top, size, ink=(0, 0, 0)):
    """Write text with its top left corner at a pixel, each font dot size pixels square"""
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    pixels[y:y + size, x:x + size] = ink


def text_width(text, size):
    return len(text) * 6 * size


def draw_box(pixels, left, top, right, bottom, ink):
    pixels[top, left:right + 1] = ink
    pixels[bottom, left:right + 1] = ink
    pixels[top:bottom + 1, left] = ink
    pixels[top:bottom + 1, right] = ink


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), pixels.reshape(height, width * 3)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(path, nodes, layout, net, title, top_drop, supply, scale):
    """Die with every node coloured by its drop, the macros outlined and a colour scale below"""
    margin, head, foot = 12, 30, 58
    die_left, die_bottom, die_right, die_top = layout.die
    width = int(round((die_right - die_left) * scale))
    height = int(round((die_top - die_bottom) * scale))
    drops = numpy.full((height, width), -1.0)

    # Take the worst drop in each pixel
    columns = numpy.clip(((numpy.array([node.x for node in nodes]) - die_left) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(((die_top - numpy.array([node.y for node in nodes])) * scale).astype(int), 0, height - 1)
    numpy.maximum.at(drops, (rows, columns), numpy.array([node.drop for node in nodes]))
    measured = drops >= 0

    # Fill the pixels between the nodes of one net from their neighbours, outside the macros
    inside = numpy.zeros((height, width), bool)
    for left, bottom, right, top in layout.macros.values():
        inside[int((die_top - top) * scale):int((die_top - bottom) * scale) + 1,
               int((left - die_left) * scale):int((right - die_left) * scale) + 1] = True
    for _ in range(3):
        padded = numpy.pad(drops, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]], axis=0)
        empty = (drops < 0) & ~inside
        drops[empty] = neighbours[empty]
    drops[inside & ~measured] = -1.0

    # Colour the die
    pixels = numpy.full((height + head + foot + 2 * margin, width + 2 * margin, 3), 255, numpy.uint8)
    plot = pixels[margin + head:margin + head + height, margin:margin + width]
    plot[:] = 225
    plot[drops >= 0] = colour(drops[drops >= 0] / top_drop)
    for name, (left, bottom, right, top) in layout.macros.items():
        box = (margin + int((left - die_left) * scale), margin + head + int((die_top - top) * scale),
               margin + min(int((right - die_left) * scale), width - 1),
               margin + head + min(int((die_top - bottom) * scale), height - 1))
        draw_box(pixels, *box, (0, 0, 0))
        label = name.split(".")[0].upper()
        if text_width(label, 1) < box[2] - box[0] - 2:
            draw_text(pixels, label, box[0] + 2, box[1] + 3, 1)
    draw_box(pixels, margin - 1, margin + head - 1, margin + width, margin + head + height, (0, 0, 0))
    draw_text(pixels, f"{net} static drop, {title}, {supply:.2f} V supply".upper(), margin, margin + 6, 2)

    # Draw the scale with five marks in mV and the top in percent of the supply
    bar_top = margin + head + height + 12
    bar_width = min(width, 600)
    pixels[bar_top:bar_top + 14, margin:margin + bar_width] = colour(numpy.linspace(0.0, 1.0, bar_width))[None, :, :]
    draw_box(pixels, margin - 1, bar_top - 1, margin + bar_width, bar_top + 14, (0, 0, 0))
    for mark in range(5):
        fraction = mark / 4
        x = margin + int(fraction * (bar_width - 1))
        pixels[bar_top + 14:bar_top + 19, x] = 0
        label = f"{fraction * top_drop * 1e3:.1f}" + (" mV" if mark == 4 else "")
        left = min(max(x - text_width(label, 2) // 2, 0), pixels.shape[1] - text_width(label, 2))
        draw_text(pixels, label, left, bar_top + 22, 2)
    draw_text(pixels, f"top of scale {100 * top_drop / supply:.2f}% of the supply".upper(), margin + bar_width + 24,
              bar_top + 1, 2)
    write_png(path, pixels)


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF with rows, macros and rails")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros, for their class and size")
    parser.add_argument("--settings", required=True, help="layout settings, for the macro halo")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="folder with NET.voltage.csv for each net, and rails.txt where the grid is not the DEF's")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--end-distance", type=float, default=3.0,
                        help="nodes within this many microns of a rail end count as row ends")
    parser.add_argument("--out", required=True)
    parser.add_argument("--maps", help="folder for a drop map of each net and run")
    parser.add_argument("--map-scale", type=float, default=4.0, help="pixels per micron")
    arguments = parser.parse_args()

    # Read the runs' names and folders
    runs = []
    for text in arguments.run:
        name, _, folder = text.partition("=")
        if not re.fullmatch(r"[A-Za-z0-9_.]+", name) or not folder:
            raise ReportError(f"--run {text} is not NAME=FOLDER")
        runs.append((name, folder))

    # Read the layout
    settings = read_settings(arguments.settings)
    halo = float(settings["macro_halo"])
    classes = lef_classes(arguments.lef)
    sizes = lef_sizes(arguments.lef)
    blocks = {name for name, kind in classes.items() if kind.startswith("BLOCK")}
    log(f"reading {arguments.def_path}")
    die, core, macros, def_rails = read_def(arguments.def_path, blocks, sizes)
    if not macros:
        raise ReportError(f"{arguments.def_path} places no macro of {', '.join(arguments.lef)}")
    layout = Layout(die, core, macros)
    log(f"{len(macros)} macros, core {core[0]:.3f} to {core[2]:.3f} um, halo {halo} um")

    # Sort the nodes of each run and net by place
    results = {}
    for name, folder in runs:
        rails_path = os.path.join(folder, "rails.txt")
        rails_source = rails_path if os.path.exists(rails_path) else arguments.def_path
        listed = read_rails(rails_path) if os.path.exists(rails_path) else def_rails
        for net in NETS:
            path = os.path.join(folder, f"{net}.voltage.csv")
            if not os.path.exists(path):
                raise ReportError(f"no voltages {path}")
            rails = Rails(listed, net, layout, halo)
            nodes = read_voltages(path, net, arguments.supply)
            overall, places, ends, between, on_rails = drops_by_place(nodes, rails, arguments.end_distance)
            results[(name, net)] = (overall, places, ends, between, nodes)
            log(f"{name} {net}: {len(nodes)} nodes, {on_rails} on {rails.count} rails of {rails_source}, "
                f"worst {overall.node.drop * 1e3:.2f} mV at {overall.node.name}")

    # Tabulate each net, with a block for each run and the change from the first run to the last
    percent = 100.0 / arguments.supply
    report = [f"IR drop along the rails at a supply of {arguments.supply:.3f} V",
              f"Layout {arguments.def_path}",
              *(f"Run {name}: {folder}" for name, folder in runs),
              f"Row ends are rail nodes within {arguments.end_distance} um of a rail end; a rail end lies beside a bank "
              f"edge within the halo of {halo} um and {EDGE_SLACK} um more.",
              "Drops in mV and in percent of the supply, places in um."]
    block = f"{'nodes':>7s} {'mV':>7s} {'%':>6s} {'x':>7s} {'y':>6s}"
    change = len(runs) > 1
    for net in NETS:
        head = f"{'place':34s}" + "".join(f" | {name:^{len(block)}s}" for name, _ in runs)
        head += " | change, points" if change else ""
        titles = f"{'':34s}" + "".join(f" | {block}" for _ in runs)
        report += ["", f"{net}", head, titles, "-" * len(titles + (" | change, points" if change else ""))]
        keys = sorted({place for name, _ in runs for place in results[(name, net)][1]}, key=lambda item: place_key(item)[0])

        def line(title, pick):
            text = f"{title:34s}"
            values = []
            for name, _ in runs:
                worst = pick(results[(name, net)])
                if worst is None or worst.node is None:
                    text += f" | {'none':>{len(block)}s}"
                    values.append(None)
                    continue
                node = worst.node
                text += (f" | {worst.count:7d} {node.drop * 1e3:7.2f} {node.drop * percent:6.3f} {node.x:7.2f}"
                         f" {node.y:6.2f}")
                values.append(node.drop * percent)
            if change and values[0] is not None and values[-1] is not None:
                text += f" | {values[-1] - values[0]:+.3f}"
            return text

        report.append(line("worst node", lambda result: result[0]))
        for place in keys:
            report.append(line(place_key(place)[1], lambda result, place=place: result[1].get(place)))
        report.append(line("row ends", lambda result: result[2]))
        report.append(line("rows between", lambda result: result[3]))

        # Name the worst nodes and how far the row ends lie over the rows between
        for name, _ in runs:
            overall, places, ends, between, nodes = results[(name, net)]
            node = overall.node
            report.append(f"{name}: worst node {node.name} on {node.layer} at ({node.x:.3f}, {node.y:.3f}), "
                          f"{node.drop * 1e3:.2f} mV, {node.drop * percent:.3f}%")
            if ends.node is not None and between.node is not None:
                gap = (ends.node.drop - between.node.drop) * percent
                report.append(f"{name}: the worst row end, {ends.node.name} at ({ends.node.x:.3f}, {ends.node.y:.3f}), "
                              f"lies {gap:+.3f} points from the worst node between the row ends, {between.node.name}")

    with open(arguments.out, "w") as output:
        output.write("\n".join(report) + "\n")
    for text in report[len(runs) + 4:]:
        print(text)

    # Draw each net's maps to one scale
    if arguments.maps:
        os.makedirs(arguments.maps, exist_ok=True)
        for net in NETS:
            top_drop = max(results[(name, net)][0].node.drop for name, _ in runs)
            for name, _ in runs:
                path = os.path.join(arguments.maps, f"ir_{name}_{net}.png")
                drop_map(path, results[(name, net)][4], layout, net, name.replace("_", " "), top_drop,
                         arguments.supply, arguments.map_scale)
                log(f"wrote {path}")
    log(f"PASS, report in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, ViewError, OSError) as error:
        print(f"ir_report: FAIL, {error}")
        sys.exit(1)
