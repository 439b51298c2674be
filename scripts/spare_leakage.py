#!/usr/bin/env python3
"""Area and leakage of the spare groups at two corners, from the Liberty views"""

import argparse
import collections
import itertools
import re
import sys

from netlist import Function, ViewError, open_text
from spares import DefView, SpareRules, group_faults, read_lef, read_used_spares, spare_groups

UNITS = {"1pW": 1e-3, "10pW": 1e-2, "100pW": 1e-1, "1nW": 1.0, "10nW": 10.0, "100nW": 100.0, "1uW": 1e3, "1mW": 1e6}
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LeakageView:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.functions = {}
        self.states = []
        self.leakage = []


def read_leakage(paths, wanted):
    """Area, pins, state variables and leakage entries (nW, condition) of the wanted cells"""
    cells = {}
    for path in paths:
        unit = None
        stack = []
        cell = None
        entry = None
        with open_text(path) as lines:
            for line in lines:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2 and name in wanted:
                        cell = LeakageView(name)
                        cells[name] = cell
                    elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                        cell.states.append([part.strip() for part in name.split(",")])
                    elif cell is not None and len(stack) == 3 and kind == "leakage_power":
                        if unit is None:
                            raise ViewError(f"{path}: leakage before the leakage_power_unit")
                        entry = {"unit": unit}
                    if "}" in line[group.end():]:
                        stack.pop()
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 1 and key == "leakage_power_unit":
                        if value not in UNITS:
                            raise ViewError(f"{path}: unknown leakage unit {value}")
                        unit = UNITS[value]
                    elif cell is not None and len(stack) == 2 and key == "area":
                        cell.area = float(value)
                    elif cell is not None and len(stack) == 3 and stack[2][0] == "pin":
                        if key == "direction":
                            cell.pins[stack[2][1]] = value
                        elif key in ("function", "state_function"):
                            cell.functions[stack[2][1]] = Function(value)
                    elif entry is not None and len(stack) == 3:
                        entry[key] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise ViewError(f"{path}: unbalanced braces")
                    kind, name = stack.pop()
                    if kind == "leakage_power" and entry is not None and cell is not None:
                        if "value" not in entry:
                            raise ViewError(f"{path}: leakage of {cell.name} without a value")
                        condition = Function(entry["when"]) if "when" in entry else None
                        cell.leakage.append((float(entry["value"]) * entry["unit"], condition))
                        entry = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
        if stack:
            raise ViewError(f"{path}: {len(stack)} groups left open at the end")
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ViewError(f"{', '.join(missing)} in no Liberty file given")
    return cells


def leakage_figures(cell):
    """The leakage without a condition, and the mean leakage with every input low over the states that this leaves
    open, in nW"""
    unconditional = sum(value for value, condition in cell.leakage if condition is None)
    conditional = [(value, condition) for value, condition in cell.leakage if condition is not None]
    if not conditional:
        return unconditional, unconditional
    inputs = {pin for pin, direction in cell.pins.items() if direction == "input"}
    complements = {pair[1]: pair[0] for pair in cell.states if len(pair) > 1}
    names = set().union(*(condition.names() for _, condition in conditional))
    names |= set().union(*(function.names() for function in cell.functions.values()))
    names |= {pair[0] for pair in cell.states}
    free = sorted(name for name in names if name not in inputs and name not in cell.functions
                  and name not in complements)

    # Take every state of the free variables, the flop's or latch's state among them, with the outputs that follow
    totals = []
    for values in itertools.product((0, 1), repeat=len(free)):
        known = dict.fromkeys(inputs, 0)
        known.update(zip(free, values))
        for complement, state in complements.items():
            known[complement] = 1 - known.get(state, 0)
        for pin, function in cell.functions.items():
            known[pin] = function.evaluate(known)
        matched = [value for value, condition in conditional if condition.evaluate(known)]
        totals.append(sum(matched) if matched else unconditional)
    return unconditional, sum(totals) / len(totals)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF, for the number of complete groups")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slow", nargs="+", required=True, help="Liberty views at SS")
    parser.add_argument("--typical", nargs="+", required=True, help="Liberty views at TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edits", default="", help="edit list of the layout's metal revision, whose spare cells "
                                                    "count as design cells")
    arguments = parser.parse_args()

    # Count the complete groups, and the cells of them that the metal revision uses
    rules = SpareRules(arguments.settings)
    edits = read_used_spares(arguments.edits, rules.pattern)
    used = edits.used if edits else set()
    masters = read_lef(arguments.lef)
    print(f"spare_leakage: reading {arguments.def_path}")
    groups, _ = spare_groups(DefView(arguments.def_path), rules)
    complete = [number for number in groups if not group_faults(rules, number, groups[number])]
    if not complete:
        print("spare_leakage: FAIL, the layout holds no complete spare group")
        return 1
    roles = {component.name: role for number in complete for role, component in groups[number].items()}
    missing = sorted(used - set(roles))
    if missing:
        print(f"spare_leakage: FAIL, {edits.path} uses {', '.join(missing)}, which is no cell of a complete group")
        return 1
    taken = collections.Counter(roles[name] for name in used)

    # Read each corner's view of the mix and the tie cells
    wanted = set(rules.masters.values())
    corners = {}
    for corner, paths in (("SS", arguments.slow), ("TT", arguments.typical)):
        print(f"spare_leakage: reading {len(paths)} Liberty files at {corner}")
        corners[corner] = read_leakage(paths, wanted)

    # One row per role with the count left unused, then a group, the unused cells and the used ones
    head = (f"{'role':12s} {'master':22s} {'unused':>6s} {'area um2':>9s} {'SS nW':>8s} {'SS low nW':>10s} "
            f"{'TT nW':>8s} {'TT low nW':>10s}")
    unused_count = len(complete) * len(rules.mix) - sum(taken[role] for role, _ in rules.mix)
    tie_count = len(complete) * len(rules.ties) - sum(taken[role] for role in rules.ties)
    lines = [f"Spare cells of {arguments.def_path}, {len(complete)} complete groups, {unused_count} spare cells unused "
             f"and {len(used)} used" + (f" by {edits.path}" if edits else ""), "",
             "Leakage from the Liberty views in nW. The low columns hold every input low, as the unused spare cells "
             "are wired, averaged over the states that this leaves open. The other columns are the state-independent "
             "figure of the views. The spare cells that a metal revision uses count as design cells, and their "
             "leakage depends on their inputs, so the low columns give none for them.", "", head, "-" * len(head)]
    sums = {kind: [0.0] * 5 for kind in ("spare", "tie")}
    unused = {kind: [0.0] * 5 for kind in ("spare", "tie")}
    taken_sum = [0.0] * 5
    for role, master in list(rules.mix) + list(rules.ties.items()):
        width, height = masters[master].size if master in masters and masters[master].size else (None, None)
        if width is None:
            raise ViewError(f"{master} has no size in the LEF files given")
        area = corners["SS"][master].area if corners["SS"][master].area is not None else width * height
        slow = leakage_figures(corners["SS"][master])
        typical = leakage_figures(corners["TT"][master])
        row = (area, slow[0], slow[1], typical[0], typical[1])
        kind = "tie" if role in rules.ties else "spare"
        left = len(complete) - taken[role]
        sums[kind] = [total + value for total, value in zip(sums[kind], row)]
        unused[kind] = [total + value * left for total, value in zip(unused[kind], row)]
        taken_sum = [total + value * taken[role] for total, value in zip(taken_sum, row)]
        lines.append(f"{role:12s} {master:22s} {left:6d} " + " ".join(f"{value:{size}.3f}" for value, size in
                                                                    zip(row, (9, 8, 10, 8, 10))))
    lines.append("-" * len(head))
    group = [spare + tie for spare, tie in zip(sums["spare"], sums["tie"])]
    total = [spare + tie for spare, tie in zip(unused["spare"], unused["tie"])]
    for label, row in (("spare cells of a group", sums["spare"]), ("tie cells of a group", sums["tie"]),
                       ("one group", group), (f"{unused_count} unused spare cells", unused["spare"]),
                       (f"{tie_count} tie cells", unused["tie"]), ("unused spare and tie cells", total)):
        lines.append(f"{label:42s} " + " ".join(f"{value:{size}.3f}" for value, size in zip(row, (9, 8, 10, 8, 10))))
    if used:
        lines.append(f"{len(used):d} used spare cells, design cells now".ljust(42) + " "
                     + " ".join(f"{value:{size}.3f}" if size != 10 else f"{'-':>10s}"
                                for value, size in zip(taken_sum, (9, 8, 10, 8, 10))))

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    for line in lines[4:]:
        print(f"spare_leakage: {line}")
    print(f"FIGURE spare_area_um2 {total[0]:.3f}")
    print(f"FIGURE spare_leakage_ss_nw {total[2]:.1f}")
    print(f"FIGURE spare_leakage_tt_nw {total[4]:.1f}")
    print(f"FIGURE spare_cells_unused {unused_count}")
    print(f"FIGURE spare_cells_used {len(used)}")
    print(f"spare_leakage: PASS, {unused_count} unused spare cells and {tie_count} tie cells of {total[0]:.3f} um2 "
          f"leak {total[2]:.1f} nW at SS, {len(used)} spare cells used as design cells, report in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ViewError) as error:
        print(f"spare_leakage: FAIL, {error}")
        sys.exit(1)
