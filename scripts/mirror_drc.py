#!/usr/bin/env python3
"""DRC of the facing east edges of an R0 and an MY copy in a frame"""

import argparse
import collections
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

from check_abstract import Unparsed, read_abstract
from mirror_frame import frame_copies, to_units


def write_window(layout, cell, box, name, path):
    """Flat copy of a cell clipped to a box, written as the one top cell of a GDS"""
    clipped = layout.cell(layout.clip(cell.cell_index(), box))
    clipped.name = name
    clipped.flatten(-1, True)
    options = db.SaveLayoutOptions()
    options.add_cell(clipped.cell_index())
    options.gds2_write_timestamps = False
    layout.write(path, options)
    layout.delete_cell(clipped.cell_index())


def run_deck(command, deck, gds, report, log, timeout):
    """Run the deck in batch mode on one GDS, or give the reason why it gave no report"""
    # Give the deck absolute paths, because it takes a relative report path from the GDS's folder
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command + ["-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"the deck ran past {timeout} s on {gds}"
        except OSError as error:
            return None, f"the deck could not start: {error}"
    if status != 0 or not os.path.isfile(report):
        return None, f"the deck ended with exit {status} on {gds}, see {log}"
    return time.time() - start, None


def read_markers(path, dbu):
    """Rule and bounding box in database units of every marker of a report"""
    database = rdb.ReportDatabase("")
    database.load(path)
    names = {}
    for category in database.each_category():
        name = category.name().strip() or category.description.split(" : ")[0]
        names[category.rdb_id()] = name.split(" : ")[0]
    markers = []
    for item in database.each_item():
        for value in item.each_value():
            for kind in ("edge_pair", "polygon", "edge", "box"):
                if getattr(value, f"is_{kind}")():
                    box = getattr(value, kind)().bbox()
                    break
            else:
                continue
            markers.append((names[item.category_id()], box.to_itype(dbu)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frame", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--deck", required=True, help="KLayout DRC deck that takes in_gds and report_file")
    parser.add_argument("--band", type=float, required=True, help="width of the window inside each east edge (um)")
    parser.add_argument("--margin", type=float, required=True, help="clip margin around the window (um)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--single-report", help="report of a single R0 copy from an earlier run on the same window")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    # Read the abstract and the frame
    try:
        macro = read_abstract(arguments.lef)
        for path in (arguments.frame, arguments.deck):
            if not os.path.isfile(path):
                raise OSError(f"{path} is missing")
        print(f"drc: reading {arguments.frame}")
        layout = db.Layout()
        layout.read(arguments.frame)
    except (Unparsed, OSError, RuntimeError) as error:
        print(f"drc: FAIL, {error}")
        return 1
    frame, reason = frame_copies(layout, macro["name"])
    if frame is None:
        print(f"drc: FAIL, the frame is not an R0 and an MY copy of {macro['name']}: {reason}")
        return 1
    dbu = layout.dbu
    width, height = (to_units(size, dbu) for size in macro["size"])
    outline = {copy: db.Box(0, 0, width, height).transformed(frame[copy]) for copy in ("R0", "MY")}
    east, facing = outline["R0"].right, outline["MY"].left
    pitch = facing - outline["R0"].left
    print(f"drc: R0 copy from x = {outline['R0'].left * dbu:g} um, MY copy from x = {facing * dbu:g} um, "
          f"pitch {pitch * dbu:g} um, gap {(facing - east) * dbu:g} um")
    band, margin = to_units(arguments.band, dbu), to_units(arguments.margin, dbu)
    misses = []
    if facing < east:
        misses.append(f"the copies overlap by {(east - facing) * dbu:g} um")
        if east - facing >= band:
            print(f"drc: FAIL, the copies overlap by {(east - facing) * dbu:g} um, more than the band, "
                  f"so the deck is not run")
            return 1

    # Set the window to a band inside each east edge and the strip between them, over the full height
    near, far = min(east, facing), max(east, facing)
    inner = db.Box(east - band, 0, facing + band, height)
    clip = inner.enlarged(margin, margin)
    between = f"the {(facing - east) * dbu:g} um strip" if facing >= east else f"the {(east - facing) * dbu:g} um overlap"
    print(f"drc: window from x = {inner.left * dbu:g} to {inner.right * dbu:g} um over the full height, "
          f"a {arguments.band:g} um band inside each east edge and {between}")
    print(f"drc: the deck runs on the window clipped {arguments.margin:g} um wider and flattened, and only markers that "
          f"touch the window count")

    # Write the pair and a single R0 copy, clipped alike
    os.makedirs(arguments.work, exist_ok=True)
    pair_gds = os.path.join(arguments.work, "pair_window.gds")
    write_window(layout, frame["top"], clip, f"{macro['name']}_pair_window", pair_gds)
    single_report = arguments.single_report
    if not (single_report and os.path.isfile(single_report)):
        single = layout.create_cell(f"{macro['name']}_single")
        single.insert(db.CellInstArray(frame["block"].cell_index(), frame["R0"]))
        single_gds = os.path.join(arguments.work, "single_window.gds")
        write_window(layout, single, clip, f"{macro['name']}_single_window", single_gds)
        single_report = os.path.join(arguments.work, "single_window.lyrdb")
        print(f"drc: running the deck on a single R0 copy, log in {arguments.work}/single_window.log")
        seconds, reason = run_deck(arguments.klayout.split(), arguments.deck, single_gds, single_report,
                                   os.path.join(arguments.work, "single_window.log"), arguments.timeout)
        if reason:
            print(f"drc: FAIL, {reason}")
            return 1
        print(f"drc: single copy checked in {seconds:.0f} s")
    else:
        print(f"drc: reusing the single copy's report {single_report}")
    pair_report = os.path.join(arguments.work, "pair_window.lyrdb")
    print(f"drc: running the deck on the pair, log in {arguments.work}/pair_window.log")
    seconds, reason = run_deck(arguments.klayout.split(), arguments.deck, pair_gds, pair_report,
                               os.path.join(arguments.work, "pair_window.log"), arguments.timeout)
    if reason:
        print(f"drc: FAIL, {reason}")
        return 1
    print(f"drc: pair checked in {seconds:.0f} s")

    # Expect the single copy's markers on the R0 copy and, mirrored, on the MY copy
    try:
        pair = [(rule, box) for rule, box in read_markers(pair_report, dbu) if box.touches(inner)]
        single = [(rule, box) for rule, box in read_markers(single_report, dbu) if box.touches(inner)]
    except RuntimeError as error:
        print(f"drc: FAIL, a report could not be read: {error}")
        return 1
    mirror = frame["MY"] * frame["R0"].inverted()
    expected = collections.Counter(single) + collections.Counter((rule, box.transformed(mirror)) for rule, box in single)
    found = collections.Counter(pair)
    new = found - expected
    missing = expected - found

    # Count the markers of each rule by place
    def place(box):
        return "R0" if box.right <= near else "MY" if box.left >= far else "between"

    rules = sorted({rule for rule, _ in pair} | {rule for rule, _ in single})
    table = collections.defaultdict(collections.Counter)
    for rule, box in pair:
        table[rule][place(box)] += 1
    for rule, box in single:
        table[rule]["single"] += 1
    for rule, box in new.elements():
        table[rule]["new"] += 1
    print(f"drc: {'rule':<20} {'R0 band':>8} {'between':>8} {'MY band':>8} {'single':>7} {'new':>5}")
    for rule in rules:
        counts = table[rule]
        print(f"drc: {rule:<20} {counts['R0']:>8} {counts['between']:>8} {counts['MY']:>8} {counts['single']:>7} "
              f"{counts['new']:>5}")
    print(f"drc: {len(pair)} markers in the window, {len(single)} on the single copy's band, "
          f"{sum(new.values())} new, {sum(missing.values())} of the expected missing")
    for rule, box in list(new.elements())[:10]:
        print(f"drc: new {rule} marker at {box.to_dtype(dbu)}")
    if new:
        misses.append(f"{sum(new.values())} markers that a single R0 copy does not have, "
                      f"in {len({rule for rule, _ in new})} rules")
    for miss in misses:
        print(f"drc: {miss}")
    if misses:
        print(f"drc: FAIL, {'; '.join(misses)}")
        return 1
    print("drc: PASS, the pair adds no marker to those of a single R0 copy and its mirror image")
    return 0


if __name__ == "__main__":
    sys.exit(main())
