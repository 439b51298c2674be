#!/usr/bin/env python3
"""Sign-off derates in a timing view"""

import argparse
import gzip
import os
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
CLOCK_EDGE_ARCS = ("rising_edge", "falling_edge")
CLOCK_TREE_ARCS = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
NOMINAL = ("nom_process", "nom_temperature", "nom_voltage")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.tables = []
        self.groups = []


def parse(text):
    """Groups of a Liberty file, with the place of each values list in the text"""
    words = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
             if not (match.group(0).isspace() or match.group(0).startswith(("/*", "\\")))]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word, start = words[index]
        if word == "}":
            stack.pop()
            index += 1
        elif words[index + 1][0] == ":":
            end = index + 2
            while words[end][0] != ";":
                end += 1
            stack[-1].attributes[word] = " ".join(item[0] for item in words[index + 2:end]).strip('"')
            index = end + 1
        elif words[index + 1][0] == "(":
            end = index + 2
            while words[end][0] != ")":
                end += 1
            args = [item[0].strip('"') for item in words[index + 2:end] if item[0] != ","]
            if words[end + 1][0] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                if word == "values":
                    stack[-1].tables.append((words[index + 2][1], words[end][1], args))
                index = end + 2 if words[end + 1][0] == ";" else end + 1
        else:
            raise ValueError(f"unparsed word {word!r} at character {start}")
    return root


def timing_groups(root):
    """(key, timing group) of every pin, in the order of the file"""
    cell = root.groups[0].groups
    cell = [group for group in cell if group.kind == "cell"][0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [pin for pin in group.groups if pin.kind == "pin"]
    found = []
    for pin in pins:
        for timing in (group for group in pin.groups if group.kind == "timing"):
            side = "early" if "sdf_cond" in timing.attributes else "late"
            key = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes["timing_type"], side)
            found.append((key, timing))
    return found


def rows(args):
    return [[float(value) for value in arg.split(",")] for arg in args]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def sdc_derates(path):
    """Derates of the constraints by kind and objects, as {(kinds, cells): {side: text}}"""
    derates = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)(.*)", line.split(";#")[0])
        if not match:
            continue
        side, value, rest = match.groups()
        kinds = tuple(sorted(re.findall(r"-(cell_delay|net_delay)", rest)))
        cells = tuple(re.findall(r"\*/(\w+)", rest))
        derates.setdefault((kinds, cells), {})[side] = value
    return derates


def derate_text(derates):
    parts = []
    for (kinds, cells), sides in derates.items():
        if cells:
            subject = "the " + (", ".join(cells[:-1]) + " and " + cells[-1] if len(cells) > 1 else cells[0]) + " cells"
        else:
            subject = " and ".join(kind.split("_")[0] for kind in kinds) + " delays"
        parts.append(f"{subject} {sides.get('early', '1.0')} early and {sides.get('late', '1.0')} late")
    return ", ".join(parts)


def nominal_conditions(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        head = library.read(20000)
    found = {name: re.search(rf"^\s*{name}\s*:\s*([0-9.]+)", head, re.M) for name in NOMINAL}
    voltage = re.search(r'^\s*voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)', head, re.M)
    if not all(found.values()) or not voltage:
        raise ValueError(f"no nominal conditions in {path}")
    conditions = {name: float(match.group(1)) for name, match in found.items()}
    conditions["VDD"] = float(voltage.group(1))
    return conditions


def trim_loads(text, limit):
    """Cut every table's output load axis after the last index at or below the limit, and set each output's
    max_capacitance to the limit; return the text and the number of templates cut"""
    kept = {}

    def template(match):
        name, body = match.group(1), match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))

        def index(found):
            number, values = found.group(1), found.group(2).split(",")
            if variables.get(number) != "total_output_net_capacitance":
                return found.group(0)
            keep = [position for position, value in enumerate(values) if float(value) <= limit + 1e-9]
            if not keep:
                raise ValueError(f"template {name} has no load at or below {limit} fF")
            if len(keep) < len(values):
                kept.setdefault(name, {})[number] = keep
            return f'index_{number}("' + ",".join(values[position] for position in keep) + '")'

        body = re.sub(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', index, body)
        return f"lu_table_template({name}) {{{body}}}"

    def table(match):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        if name not in kept:
            return match.group(0)
        lines = re.findall(r'"([^"]*)"', body)
        if "2" in kept[name]:
            lines = [",".join(line.split(",")[position] for position in kept[name]["2"]) for line in lines]
        if "1" in kept[name]:
            if len(lines) == 1:
                lines = [",".join(lines[0].split(",")[position] for position in kept[name]["1"])]
            else:
                lines = [lines[position] for position in kept[name]["1"]]
        return f"{kind}({name}) {{\n values(" + ",\\\n ".join(f'"{line}"' for line in lines) + ");"

    text = re.sub(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", template, text, flags=re.S)
    text = re.sub(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", table, text, flags=re.S)
    text = re.sub(r"max_capacitance : [0-9.]+;", f"max_capacitance : {limit:.5f};", text)
    return text, len(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derated", required=True, help="the writer's view with the derates of the constraints")
    parser.add_argument("--undrated", required=True, help="the writer's view of the same session without derates")
    parser.add_argument("--figures", required=True, help="latencies and output arrivals timed with and without derates")
    parser.add_argument("--sdc", required=True, help="constraints of the view's mode")
    parser.add_argument("--library", required=True, help="a cell library of the view's corner")
    parser.add_argument("--load-limit", type=float, help="largest output load in fF that the view's tables keep")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both views, the timed figures, the derates and the corner's conditions
    try:
        text = open(arguments.derated).read()
        derated = timing_groups(parse(text))
        undrated = timing_groups(parse(open(arguments.undrated).read()))
        figures = {}
        for line in open(arguments.figures):
            words = line.split()
            figures[" ".join(words[:-2])] = (float(words[-2]), float(words[-1]))
        derates = sdc_derates(arguments.sdc)
        conditions = nominal_conditions(arguments.library)
    except (OSError, ValueError, IndexError) as error:
        print(f"derate_view: FAIL, {error}")
        return 1
    if not derates:
        print(f"derate_view: FAIL, {arguments.sdc} sets no derate")
        return 1
    print(f"derate_view: {len(derated)} timing groups in {arguments.derated}, {len(figures)} timed figures")
    print(f"derate_view: derates of {os.path.basename(arguments.sdc)}: {derate_text(derates)}")
    if [key for key, _ in derated] != [key for key, _ in undrated]:
        print("derate_view: FAIL, the views with and without derates hold different arcs")
        return 1

    # Derate the delay tables that the writer left as they were without derates. Each table takes the cell and net
    # derate, and its arc's share of any other derate on top: the arc's figure timed with derates less the cell and
    # net derate of the same figure timed without. Only standard cells and wires change with the port's transition
    # and load, so this holds at every point of a table whose path passes an SRAM as well. Take the setup, hold and
    # pulse width tables as the writer derated them.
    bounds = {side: [float(sides[side]) for sides in derates.values() if side in sides] for side in ("early", "late")}
    plain_derates = {side: float(value) for (kinds, cells), sides in derates.items() if not cells
                     for side, value in sides.items()}
    edits = []
    counts = {"derated here": 0, "derated by the writer": 0, "shared": 0}
    factors = {"early": [], "late": []}
    largest_share = 0.0
    misses = []
    periods = {}
    for (key, timing), (_, plain) in zip(derated, undrated):
        pin, related, kind, side = key
        tables = [group for group in timing.groups if group.tables]
        plain_tables = [group for group in plain.groups if group.tables]

        # Take each clock's minimum period from the timer of the session that wrote the view. With the derates the
        # writer put 7.7 ps more than the timer on the scan path into the lockup latch, which then set cfg_clk's
        # period at SS above the netlist's.
        if kind == "minimum_period":
            name = f"period {related}"
            if name not in figures or figures[name][0] <= 0 or not tables:
                misses.append(f"no timed minimum period for {related}, or no table for it in the writer's view")
                continue
            timed = figures[name][0]
            written = max(value for table in tables for row in rows(table.tables[0][2]) for value in row)
            for table in tables:
                start, end, args = table.tables[0]
                edits.append((start, end, ",\\\n ".join('"' + ",".join(f"{timed:.5f}" for _ in row) + '"'
                                                         for row in rows(args))))
            periods[related] = (written, timed)
            continue
        for table, plain_table in zip(tables, plain_tables):
            start, end, args = table.tables[0]
            values = rows(args)
            same = values == rows(plain_table.tables[0][2])
            if table.kind in CHECK_TABLES:
                if same:
                    misses.append(f"the {kind} arc of {pin} against {related} has no derate in the writer's view")
                else:
                    counts["derated by the writer"] += 1
                continue
            if table.kind not in DELAY_TABLES:
                continue
            if not same:
                counts["derated by the writer"] += 1
                continue
            edge = "rise" if table.kind == "cell_rise" else "fall"
            if kind in CLOCK_EDGE_ARCS:
                name = f"output {pin} {related} {side} {edge}"
            elif kind in CLOCK_TREE_ARCS:
                name = f"tree {pin} {CLOCK_TREE_ARCS[kind]} {edge}"
                side = "early" if CLOCK_TREE_ARCS[kind] == "min" else "late"
            else:
                misses.append(f"the {kind} arc of {pin} from {related} has no derate and no timed figure")
                continue
            if name not in figures or figures[name][1] <= 0:
                misses.append(f"no timed figure for {name}")
                continue
            timed, plain_timed = figures[name]
            factor = timed / plain_timed

            # Allow 0.001 ps either way for the timer's own rounding, which moved one tree latency of 331 ps by 0.0005 ps
            if not min(bounds[side]) * plain_timed - 1e-3 <= timed <= max(bounds[side]) * plain_timed + 1e-3:
                misses.append(f"{name} is {factor:.5f} times its figure without derates, outside the {side} derates")
                continue
            derate = plain_derates.get(side, 1.0)
            share = timed - derate * plain_timed
            if abs(share) > 1e-3:
                counts["shared"] += 1
                largest_share = max(largest_share, abs(share))
            factors[side].append(factor)
            derated_rows = ['"' + ",".join(number(derate * value + share) for value in row) + '"' for row in values]
            edits.append((start, end, ",\\\n ".join(derated_rows)))
            counts["derated here"] += 1
    for miss in misses[:20]:
        print(f"derate_view: {miss}")
    if misses:
        print(f"derate_view: FAIL, {len(misses)} arcs can't be derated")
        return 1
    if not periods:
        print("derate_view: FAIL, the writer's view gives no clock a minimum period")
        return 1
    for clock, (written, timed) in sorted(periods.items()):
        print(f"derate_view: minimum period of {clock} {timed:.3f} ps by the timer, in place of the writer's "
              f"{written:.3f} ps")
    for side, values in factors.items():
        if values:
            print(f"derate_view: {side} figures {min(values):.5f} to {max(values):.5f} times those without derates")
    print(f"derate_view: {counts['derated here']} delay tables derated here, {counts['derated by the writer']} tables "
          f"derated by the writer, {counts['shared']} with a share of another derate (up to {largest_share:.3f} ps)")

    # Give the library the corner's nominal conditions, which the writer can take from the last library read
    for name in NOMINAL:
        match = re.search(rf"^(\s*{name}\s*:\s*)([0-9.]+)", text, re.M)
        if match and float(match.group(2)) != conditions[name]:
            value = f"{conditions[name]:.2f}" if name == "nom_voltage" else f"{conditions[name]:.1f}"
            print(f"derate_view: {name} {match.group(2)} set to {value}")
            edits.append((match.start(2), match.end(2), value))
    match = re.search(r'^(\s*voltage_map\s*\(\s*"VDD"\s*,\s*)([0-9.]+)', text, re.M)
    if match and float(match.group(2)) != conditions["VDD"]:
        edits.append((match.start(2), match.end(2), f"{conditions['VDD']:.2f}"))

    # Write the view under a comment that replaces the writer's own first line
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    lines = text.split("\n", 1)
    if lines[0].lstrip().startswith("/*"):
        text = lines[1]
    limit = ""
    if arguments.load_limit:
        try:
            text, cut = trim_loads(text, arguments.load_limit)
        except ValueError as error:
            print(f"derate_view: FAIL, {error}")
            return 1
        if not cut:
            print(f"derate_view: FAIL, no table reaches past {arguments.load_limit:g} fF, so the limit does nothing")
            return 1
        print(f"derate_view: output loads cut at {arguments.load_limit:g} fF in {cut} table templates")
        limit = (f" Its output tables and max_capacitance stop at {arguments.load_limit:g} fF, past which the outputs "
                 f"break the slew limit and the layout tool and sign-off's timer no longer agree.")
    period_text = " and ".join(f"{clock} {timed:.3f} ps" for clock, (_, timed) in sorted(periods.items()))
    comment = (f"/* Derated by scripts/derate_view.py from the layout tool's view. Every arc carries the derates that "
               f"sign-off times the block with: {derate_text(derates)}. Integration must not derate the arcs of this "
               f"block again.{limit} The minimum periods ({period_text}) are those that the layout tool's timer "
               f"finds on the netlist over each clock's register, clock gate and latch paths in the session that wrote "
               f"the view, in place of the writer's own. */\n")
    with open(arguments.out + ".part", "w") as out:
        out.write(comment + text)
    os.replace(arguments.out + ".part", arguments.out)
    print(f"derate_view: PASS, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
