#!/usr/bin/env python3
"""Power and area by cell group"""

import argparse
import collections
import sys

from clock_network import CLOCK_LEVELS, LEVEL_TITLES, Layout, ViewError, add_view_arguments, master_parts, plain
from netlist import lef_sizes, open_text

PARTS = ("internal", "switching", "leakage", "total")


class TableError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")


def read_tab_table(path, lines):
    """The sign-off table: a header naming instance, cell and the four parts with their unit, then one row each"""
    header = lines[0].rstrip("\n").split("\t")
    columns = {}
    scale = {}
    for index, title in enumerate(header):
        key, _, unit = title.partition("_")
        if key in PARTS:
            if unit not in ("w", "mw"):
                raise TableError(f"{path}: the column {title} gives no unit of w or mw")
            columns[key] = index
            scale[key] = 1000.0 if unit == "w" else 1.0
        elif key in ("instance", "cell"):
            columns[key] = index
    missing = [key for key in ("instance",) + PARTS if key not in columns]
    if missing:
        raise TableError(f"{path}: the header has no column for {', '.join(missing)}")
    rows = {}
    cells = {}
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{line_number}: {len(fields)} fields where the header has {len(header)}")
        name = plain(fields[columns["instance"]])
        if name in rows:
            raise TableError(f"{path}:{line_number}: {name} is listed twice")
        rows[name] = tuple(number(fields[columns[key]], path, line_number) * scale[key] for key in PARTS)
        if "cell" in columns:
            cells[name] = fields[columns["cell"]]
    return rows, cells


def read_report_table(path, lines):
    """The timer's report of every instance: four parts in watts, then the instance"""
    rows = {}
    body = False
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if not body:
            if words[0].startswith("---"):
                body = True
            elif words[:4] != ["Internal", "Switching", "Leakage", "Total"] and words[:4] != ["Power"] * 4:
                raise TableError(f"{path}:{line_number}: cannot read the header line '{line.strip()}'")
            continue
        if len(words) != 5:
            raise TableError(f"{path}:{line_number}: cannot read '{line.strip()}'")
        name = plain(words[4])
        if name in rows:
            raise TableError(f"{path}:{line_number}: {name} is listed twice")
        rows[name] = tuple(number(word, path, line_number) * 1000.0 for word in words[:4])
    if not body:
        raise TableError(f"{path}: no header rule, so this is no instance power report")
    return rows, {}


def read_table(path):
    with open_text(path) as source:
        lines = source.readlines()
    if not lines:
        raise TableError(f"{path} is empty")
    if "\t" in lines[0]:
        kind, (rows, cells) = "sign-off table", read_tab_table(path, lines)
    else:
        kind, (rows, cells) = "instance report", read_report_table(path, lines)
    if not rows:
        raise TableError(f"{path} lists no instances")
    return kind, rows, cells


class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = [0.0] * len(PARTS)
        self.pins = 0

    def add(self, area, power, pins=0):
        self.count += 1
        self.area += area
        self.power = [total + part for total, part in zip(self.power, power)]
        self.pins += pins

    def merge(self, other):
        self.count += other.count
        self.area += other.area
        self.power = [total + part for total, part in zip(self.power, other.power)]
        self.pins += other.pins


def table_lines(rows, reference, label_width):
    """Rows of (label, Sum) as text, with each total's share of the reference in percent"""
    head = (f"{'group':{label_width}s} {'count':>7s} {'area um2':>10s} {'internal':>9s} {'switching':>9s} "
            f"{'leakage':>9s} {'total mW':>9s} {'share':>6s}")
    lines = [head, "-" * len(head)]
    for label, total, shared in rows:
        if label is None:
            lines.append("-" * len(head))
            continue
        share = f"{100 * total.power[3] / reference:5.1f}%" if shared and reference > 0 else ""
        lines.append(f"{label:{label_width}s} {total.count:7d} {total.area:10.1f} "
                     + " ".join(f"{part:9.3f}" for part in total.power) + f" {share:>6s}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros, for their sizes")
    parser.add_argument("--table", required=True,
                        help="power of every instance, as the sign-off table or the timer's report")
    parser.add_argument("--title", required=True, help="what the table holds, such as the corner and workload")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def log(text):
        print(f"power_groups: {text}", flush=True)

    # Read the table first, so that a bad one fails before the design is read
    log(f"reading {arguments.table}")
    kind, rows, cells = read_table(arguments.table)
    log(f"{len(rows)} instances in the {kind}")
    sizes = lef_sizes(arguments.lef)
    layout = Layout(arguments.def_path, arguments.netlist, arguments.lib, log=log, spares=arguments.spares)
    if layout.errors:
        for error in layout.errors[:10]:
            log(f"error, {error}")
        raise ViewError(f"{len(layout.errors)} grouping errors")

    # Match the table to the design
    faults = []
    unknown = sorted(name for name in rows if name not in layout.group)
    if unknown:
        faults.append(f"{len(unknown)} instances of the table are not in the design, such as {unknown[0]}")
    missing = sorted(name for name, group in layout.group.items() if group != "physical" and name not in rows)
    if missing:
        faults.append(f"{len(missing)} instances of the design are not in the table, such as {missing[0]}")
    wrong_cell = sorted(name for name, cell in cells.items() if name in layout.masters and layout.masters[name] != cell)
    if wrong_cell:
        name = wrong_cell[0]
        faults.append(f"{len(wrong_cell)} instances have another cell in the table, such as {name} "
                      f"({cells[name]}, in the design {layout.masters[name]})")
    no_size = sorted({master for master in layout.masters.values() if master not in sizes})
    if no_size:
        faults.append(f"{len(no_size)} masters have no LEF size, such as {no_size[0]}")
    if faults:
        for fault in faults:
            log(f"error, {fault}")
        print(f"power_groups: FAIL, {faults[0]}")
        return 1

    # Add up each group, the clock buffers by level, and the leaf buffers by master
    groups = collections.defaultdict(Sum)
    leaves = collections.defaultdict(Sum)
    zero = (0.0,) * len(PARTS)
    for name, master in layout.masters.items():
        width, height = sizes[master]
        power = rows.get(name, zero)
        groups[layout.row(name)].add(width * height, power)
        if name in layout.clock_buffers and layout.clock_buffers[name].level == "leaf":
            buffer = layout.clock_buffers[name]
            leaves[master].add(width * height, power, buffer.registers)

    clock = Sum()
    for level in CLOCK_LEVELS:
        clock.merge(groups[f"clock_buffer:{level}"])
    logic = Sum()
    for group in ("scan_enable_tree", "port_buffer", "logic"):
        logic.merge(groups[group])
    cells_total = Sum()
    for group in ("register", "clock_gate", "hold_buffer", "spare"):
        cells_total.merge(groups[group])
    cells_total.merge(clock)
    cells_total.merge(logic)
    design_total = Sum()
    design_total.merge(cells_total)
    design_total.merge(groups["macro"])
    reference = cells_total.power[3]

    # Write the report
    rule = (None, None, False)
    rows_out = [("registers", groups["register"], True), ("clock gates", groups["clock_gate"], True)]
    rows_out += [(f"clock buffers, {LEVEL_TITLES[level]}", groups[f"clock_buffer:{level}"], True)
                 for level in CLOCK_LEVELS]
    rows_out += [("clock buffers", clock, True), rule,
                 ("hold buffers", groups["hold_buffer"], True),
                 ("scan enable tree", groups["scan_enable_tree"], True),
                 ("port buffers", groups["port_buffer"], True),
                 ("other logic", groups["logic"], True),
                 ("logic with its buffers", logic, True), rule,
                 ("spare cells and their ties", groups["spare"], True),
                 ("standard cells", cells_total, True),
                 ("macros", groups["macro"], False),
                 ("design", design_total, False), rule,
                 ("physical cells", groups["physical"], False)]
    report = [f"Power by group, {arguments.title}", "",
              f"Table {arguments.table} ({kind}, {len(rows)} instances)",
              f"Design {arguments.def_path} and {arguments.netlist}",
              "Power in mW, share of the standard cells. Macros and physical cells are not standard cells here.", ""]
    report += table_lines(rows_out, reference, 30)

    # State the spares in uW, which the table rounds away
    spares = groups["spare"]
    share = 100 * spares.power[3] / reference if reference > 0 else 0.0
    report += ["", f"The {spares.count} spare cells and their tie cells leak {1000 * spares.power[2]:.3f} uW and draw "
               f"{1000 * spares.power[3]:.3f} uW in all, {share:.3f}% of the standard cells."]

    # Split the leaf buffers by size and threshold flavour
    report += ["", "Leaf clock buffers by master", ""]
    head = (f"{'master':24s} {'size':>5s} {'vt':>5s} {'count':>6s} {'pins':>6s} {'pins/leaf':>9s} {'area um2':>9s} "
            f"{'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    report += [head, "-" * len(head)]
    leaf_total = Sum()
    for master in sorted(leaves, key=lambda item: (-leaves[item].count, item)):
        total = leaves[master]
        leaf_total.merge(total)
        _, size, flavour = master_parts(master)
        report.append(f"{master:24s} {size:>5s} {flavour:>5s} {total.count:6d} {total.pins:6d} "
                      f"{total.pins / total.count:9.1f} {total.area:9.1f} "
                      + " ".join(f"{part:9.3f}" for part in total.power))
    report += ["-" * len(head),
               f"{'leaf buffers':24s} {'':>5s} {'':>5s} {leaf_total.count:6d} {leaf_total.pins:6d} "
               f"{leaf_total.pins / max(leaf_total.count, 1):9.1f} {leaf_total.area:9.1f} "
               + " ".join(f"{part:9.3f}" for part in leaf_total.power)]

    with open(arguments.out, "w") as output:
        output.write("\n".join(report) + "\n")
    for line in report[6:]:
        print(line)
    print(f"FIGURE power_cells_mw {reference:.3f}")
    print(f"FIGURE power_clock_buffers_mw {clock.power[3]:.3f}")
    print(f"FIGURE power_hold_buffers_mw {groups['hold_buffer'].power[3]:.3f}")
    print(f"FIGURE power_spares_mw {groups['spare'].power[3]:.6f}")
    print(f"FIGURE power_spares_leakage_mw {groups['spare'].power[2]:.6f}")
    print(f"power_groups: PASS, {len(rows)} instances in groups, report in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError, TableError) as error:
        print(f"power_groups: FAIL, {error}")
        sys.exit(1)
