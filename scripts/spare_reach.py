#!/usr/bin/env python3
"""Reach of the spare groups over the standard cells of a DEF"""

import argparse
import collections
import math
import sys

from netlist import ViewError
from spares import DefView, SpareRules, group_faults, read_lef, read_used_spares, spare_groups

BIN_UM = 5.0


def centre(view, component, masters):
    box = view.box(component, masters)
    return view.micron((box[0] + box[2]) / 2), view.micron((box[1] + box[3]) / 2)


def nearest_groups(cells, extremes):
    """The distance from each cell to the farthest cell of its nearest group, as (distance, name, group)"""
    numbers = sorted(extremes)
    low_sums = [extremes[number][0] for number in numbers]
    high_sums = [extremes[number][1] for number in numbers]
    low_differences = [extremes[number][2] for number in numbers]
    high_differences = [extremes[number][3] for number in numbers]
    distances = []
    for name, (x, y) in cells:
        total, difference = x + y, x - y
        best = math.inf
        nearest = None
        for index in range(len(numbers)):
            reach = max(total - low_sums[index], high_sums[index] - total,
                        difference - low_differences[index], high_differences[index] - difference)
            if reach < best:
                best, nearest = reach, index
        distances.append((best, name, numbers[nearest]))
    return distances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--settings", required=True, help="the layout settings, for the spare mix and the names")
    parser.add_argument("--most", type=float, required=True, help="largest distance from a cell to a group, in um")
    parser.add_argument("--edits", default="", help="edit list of the layout's metal revision, for the reach of the "
                                                    "groups that it leaves whole")
    arguments = parser.parse_args()

    # Read the views
    rules = SpareRules(arguments.settings)
    edits = read_used_spares(arguments.edits, rules.pattern)
    print(f"spare_reach: reading {len(arguments.lef)} LEF files")
    masters = read_lef(arguments.lef)
    print(f"spare_reach: reading {arguments.def_path}")
    view = DefView(arguments.def_path)
    faults = []

    # Take the complete groups, each as the extremes of x + y and x - y over its cells' centres, which give the
    # Manhattan distance to its farthest cell
    groups, stray = spare_groups(view, rules)
    extremes = {}
    for number in sorted(groups):
        cells = groups[number]
        problems = group_faults(rules, number, cells)
        unplaced = [component.name for component in cells.values() if component.x is None]
        problems += [f"{name} is not placed" for name in unplaced]
        problems += [f"{component.name} is a {component.master}, in no LEF file given"
                     for component in cells.values() if component.master not in masters]
        if problems:
            for problem in problems:
                print(f"spare_reach: group {rules.prefix}{number}_ does not count, {problem}")
            faults.append(f"group {rules.prefix}{number}_ is not complete")
            continue
        points = [centre(view, component, masters) for component in cells.values()]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes[number] = (min(sums), max(sums), min(differences), max(differences))
    for name in stray:
        print(f"spare_reach: {name} carries the prefix {rules.prefix} but is in no group")
    print(f"spare_reach: {len(extremes)} complete groups of {len(groups)}")
    if not extremes:
        print("spare_reach: FAIL, no complete spare group")
        return 1

    # Measure every standard cell: not a spare, a revision tie cell, a physical cell or a macro
    cells = []
    used_cells = []
    unplaced = []
    skipped = collections.Counter()
    used = edits.used if edits else set()
    for name, component in view.components.items():
        master = masters.get(component.master)
        if master is None:
            raise ViewError(f"{component.master} ({name}) is in no LEF file given")
        if rules.is_spare(name):
            skipped["spare cells"] += 1
            if name in used and component.x is not None:
                used_cells.append((name, centre(view, component, masters)))
            continue
        if rules.revision_bit(name) is not None:
            skipped["revision tie cells"] += 1
            continue
        if master.is_physical or master.is_macro:
            skipped["macros" if master.is_macro else "physical cells"] += 1
            continue
        if component.x is None:
            unplaced.append(name)
            continue
        cells.append((name, centre(view, component, masters)))
    for kind, count in sorted(skipped.items()):
        print(f"spare_reach: {count:6d} {kind} left out")
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
    if not cells:
        print("spare_reach: FAIL, no placed standard cell to measure")
        return 1
    distances = nearest_groups(cells, extremes)

    # Histogram by 5 um
    bins = collections.Counter(int(distance // BIN_UM) for distance, _, _ in distances)
    for index in range(max(bins) + 1):
        low, high = index * BIN_UM, (index + 1) * BIN_UM
        mark = " over the limit" if low >= arguments.most else ""
        print(f"spare_reach: {low:5.0f} to {high:3.0f} um {bins[index]:7d} cells{mark}")

    # Judge the farthest cells
    farthest, name, number = max(distances)
    over = sorted((item for item in distances if item[0] > arguments.most), reverse=True)
    print(f"spare_reach: {len(distances)} standard cells measured to the farthest cell of their nearest group")
    print(f"spare_reach: farthest {name} at {farthest:.2f} um from group {rules.prefix}{number}_")
    for distance, over_name, over_number in over[:10]:
        print(f"spare_reach: over {over_name} at {distance:.2f} um from group {rules.prefix}{over_number}_")
    print(f"FIGURE spare_reach_um {farthest:.2f}")

    # Reach of the groups that the metal revision leaves whole, as information for the next revision. The spare cells
    # that it uses are design cells now, so they are measured too.
    left = ""
    if edits:
        touched = sorted({number for number, members in groups.items()
                          if any(component.name in used for component in members.values())})
        whole = {number: value for number, value in extremes.items() if number not in touched}
        print(f"spare_reach: {edits.path} uses {len(used)} spare cells in groups "
              f"{', '.join(rules.prefix + number + '_' for number in touched)}, which are left out below")
        if not whole:
            faults.append("the revision leaves no spare group whole")
        else:
            after = nearest_groups(cells + used_cells, whole)
            farthest_left, name_left, number_left = max(after)
            over_left = sum(1 for distance, _, _ in after if distance > arguments.most)
            print(f"spare_reach: info after the revision {len(after)} cells, {len(used_cells)} used spares among "
                  f"them, measured to the {len(whole)} whole groups, {over_left} of them over "
                  f"{arguments.most:.0f} um")
            print(f"spare_reach: info after the revision the farthest is {name_left} at {farthest_left:.2f} um "
                  f"from group {rules.prefix}{number_left}_")
            print(f"FIGURE spare_reach_whole_um {farthest_left:.2f}")
            left = f"; {farthest_left:.2f} um to the {len(whole)} groups that the revision leaves whole, not judged"
    if over:
        faults.insert(0, f"{len(over)} cells over {arguments.most:.0f} um, the farthest {farthest:.2f} um")
    if faults:
        print(f"spare_reach: FAIL, {'; '.join(faults)}")
        return 1
    print(f"spare_reach: PASS, every cell within {farthest:.2f} um of a group, limit {arguments.most:.0f} um{left}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ViewError) as error:
        print(f"spare_reach: FAIL, {error}")
        sys.exit(1)
