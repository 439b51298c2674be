#!/usr/bin/env python3
"""Standard cell power of the workloads, from the testbench's activity"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

from netlist import ViewError
from spares import read_used_spares


class PowerError(Exception):
    pass


def simulate(program, options, plusargs, log_path):
    """Run the compiled bench and return its FIGURE lines and whether it passed"""
    command = [program] + shlex.split(options) + shlex.split(plusargs)
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    figures = {}
    passed = False
    failed = False
    for line in open(log_path, errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
        passed |= line.strip() == "BENCH PASS"
        failed |= line.startswith("BENCH FAIL")
    return status, figures, passed and not failed


def trim_saif(path, from_ps):
    """Cut the time before the window out of a SAIF file.

    The simulator counts toggles from the start of the dump but books the time before it as T0, with a DURATION
    from time zero. Both are cut back to the window, and every net is checked to add up before and after."""
    text = open(path).read()
    header = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if header is None or timescale is None:
        raise PowerError(f"{path} has no DURATION or is not in ps")
    duration = int(header.group(1))
    if duration <= from_ps:
        raise PowerError(f"{path} ends at {duration} ps, before the window starts")
    nets = 0

    def trim(match):
        nonlocal nets
        low, high, floating, unknown = (int(match.group(index)) for index in (2, 3, 4, 5))
        if low + high + floating + unknown != duration or low < from_ps:
            raise PowerError(f"{path}: a net's times do not add up to the dump ({match.group(0)[:80]})")
        nets += 1
        return f"{match.group(1)}(T0 {low - from_ps}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    trimmed = re.sub(r"(\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", trim, text)
    trimmed = trimmed.replace(header.group(0), f"(DURATION {duration - from_ps})", 1)
    if nets == 0:
        raise PowerError(f"{path} holds no nets")
    with open(path, "w") as output:
        output.write(trimmed)
    return nets, duration - from_ps


def read_power(path):
    """Standard cell power in watts from the JSON report: every group but macros and pads"""
    try:
        groups = json.load(open(path))
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise PowerError(f"{path} has no {group} total")
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    parts = {group: groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")}
    leakage = sum(groups[group]["leakage"] for group in ("Sequential", "Combinational", "Clock"))
    return cells, parts, leakage


def read_spares(path):
    """Leakage and total power in watts of each spare cell and tie cell, from their report of each instance"""
    if not os.path.exists(path):
        raise PowerError(f"no report of the spare cells {path}, so the design holds none")
    cells = {}
    body = False
    for line in open(path):
        words = line.split()
        if not body:
            body = bool(words) and words[0].startswith("---")
            continue
        if not words:
            continue
        if len(words) != 5:
            raise PowerError(f"{path}: cannot read '{line.strip()}'")
        cells[words[4].replace("\\", "")] = (float(words[2]), float(words[3]))
    if not cells:
        raise PowerError(f"{path} lists no spare cell")
    return cells


def read_annotation(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        raise PowerError(f"{path} gives no count of unannotated pins")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--program", required=True, help="the testbench compiled with the design and the dump")
    parser.add_argument("--run-options", default="", help="options of the compiled program")
    parser.add_argument("--workload", nargs=3, action="append", required=True, metavar=("NAME", "PLUSARGS", "WINDOW"),
                        help="a workload, the bench's plusargs and the prefix of its window figures")
    parser.add_argument("--reference", required=True, help="the workload that the ratios divide by")
    parser.add_argument("--ratio", nargs=2, action="append", default=[], metavar=("NAME", "MOST"))
    parser.add_argument("--layout", required=True, help="layout tool command, followed by the report script")
    parser.add_argument("--report-script", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; placement estimates without")
    parser.add_argument("--scope", required=True, help="the design's instance path in the dump")
    parser.add_argument("--least-annotated", type=float, required=True, help="least share of pins with activity")
    parser.add_argument("--parallel", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", default="", help="edit list of the design's metal revision, whose spare cells count "
                                                    "as design cells")
    parser.add_argument("--spares", required=True, help="name pattern of the spare cells, such as spare_*")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    workloads = {name: (plusargs, window) for name, plusargs, window in arguments.workload}
    edits = read_used_spares(arguments.edits, arguments.spares)
    used = edits.used if edits else set()
    for name, _ in arguments.ratio + [(arguments.reference, None)]:
        if name not in workloads:
            raise PowerError(f"no workload named {name}")
    if not os.path.exists(arguments.database):
        raise PowerError(f"no database {arguments.database}")
    if arguments.spef and not os.path.exists(arguments.spef):
        raise PowerError(f"no parasitics {arguments.spef}")
    print(f"power: database {arguments.database}, "
          f"{'parasitics ' + arguments.spef if arguments.spef else 'no extracted parasitics, placement estimates'}")

    # Run each distinct bench run once without a dump, to check it and find its windows
    runs = sorted({plusargs for plusargs, _ in workloads.values()})
    figures = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
        jobs = {}
        for index, plusargs in enumerate(runs):
            log = os.path.join(arguments.work, f"run_{index}.log")
            print(f"power: running '{plusargs}', log in {log}")
            jobs[plusargs] = pool.submit(simulate, arguments.program, arguments.run_options, plusargs, log)
        for plusargs, job in jobs.items():
            status, found, passed = job.result()
            if status != 0 or not passed:
                raise PowerError(f"the bench run '{plusargs}' failed (exit {status})")
            figures[plusargs] = found

    windows = {}
    for name, (plusargs, window) in workloads.items():
        start, end = figures[plusargs].get(f"{window}_from_ns"), figures[plusargs].get(f"{window}_to_ns")
        if start is None or end is None or end <= start:
            raise PowerError(f"the run '{plusargs}' gives no window {window}_from_ns to {window}_to_ns")
        windows[name] = (start, end)
        print(f"power: {name} window {start:.0f} to {end:.0f} ns ({end - start:.0f} ns)")

    # Dump each window in a run of its own
    with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
        jobs = {}
        for name, (plusargs, _) in workloads.items():
            start, end = windows[name]
            saif = os.path.join(arguments.work, f"{name}.saif")
            dump = f"{plusargs} +dump_file={saif} +dump_from_ns={start:.0f} +dump_to_ns={end:.0f}"
            log = os.path.join(arguments.work, f"dump_{name}.log")
            print(f"power: dumping the {name} window, log in {log}")
            jobs[name] = pool.submit(simulate, arguments.program, arguments.run_options, dump, log)
        for name, job in jobs.items():
            status, _, _ = job.result()
            saif = os.path.join(arguments.work, f"{name}.saif")
            if status != 0 or not os.path.exists(saif):
                raise PowerError(f"the {name} dump failed (exit {status})")
            nets, duration = trim_saif(saif, round(windows[name][0] * 1000))
            print(f"power: {name} activity of {nets} nets over {duration / 1000:.0f} ns")

    # Report each workload's power at the slow corner
    results = {}
    for name in workloads:
        prefix = os.path.join(arguments.work, name)
        environment = dict(os.environ, INPUT_DB=arguments.database, SPEF=arguments.spef, SAIF=f"{prefix}.saif",
                           SAIF_SCOPE=arguments.scope, RESULT_DIR=arguments.work, WORKLOAD=name)
        command = shlex.split(arguments.layout) + [arguments.report_script]
        if os.path.exists(f"{prefix}_spares.rpt"):
            os.remove(f"{prefix}_spares.rpt")
        with open(f"{prefix}_report.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
        if status != 0:
            raise PowerError(f"the {name} power report failed (exit {status}), see {prefix}_report.log")
        annotation = read_annotation(f"{prefix}_annotation.rpt")
        pins = sum(annotation.values())
        covered = 1 - annotation["unannotated"] / pins if pins else 0
        if covered < arguments.least_annotated:
            raise PowerError(f"the {name} dump gives activity to {100 * covered:.1f}% of the pins")
        results[name] = read_power(f"{prefix}_power.json")
        cells, parts, leakage = results[name]
        print(f"power: {name} {1000 * cells:.3f} mW (sequential {1000 * parts['Sequential']:.3f}, combinational "
              f"{1000 * parts['Combinational']:.3f}, clock {1000 * parts['Clock']:.3f}, leakage {1000 * leakage:.3f}), "
              f"{100 * covered:.1f}% of pins annotated")

        # Unused spare cells and their tie cells, which only leak, and the spare cells of the metal revision, which
        # count as design cells
        spares = read_spares(f"{prefix}_spares.rpt")
        missing = sorted(used - set(spares))
        if missing:
            raise PowerError(f"{prefix}_spares.rpt lacks {', '.join(missing)}, which the edit list uses")
        unused = [power for name, power in spares.items() if name not in used]
        spare_leakage = sum(leakage for leakage, _ in unused)
        spare_total = sum(total for _, total in unused)
        print(f"power: {name} {len(unused)} unused spare and tie cells leak {1e6 * spare_leakage:.3f} uW at the slow "
              f"corner and draw {1e6 * spare_total:.3f} uW in all, {100 * spare_total / cells:.3f}% of the standard "
              f"cells' power and {100 * spare_leakage / leakage:.2f}% of their leakage")
        if edits:
            design_total = sum(spares[cell][1] for cell in used)
            design_leakage = sum(spares[cell][0] for cell in used)
            print(f"power: {name} {len(used)} spare cells used by {edits.path} count as design cells and draw "
                  f"{1e6 * design_total:.3f} uW, {1e6 * design_leakage:.3f} uW of it leakage")
        if name == arguments.reference:
            print(f"FIGURE power_spares_leakage_uw {1e6 * spare_leakage:.3f}")
            print(f"FIGURE power_spares_pct {100 * spare_total / cells:.3f}")
            print(f"FIGURE power_spares_unused {len(unused)}")
            print(f"FIGURE power_spares_used {len(used)}")

    # Judge the ratios
    reference = results[arguments.reference][0]
    if reference <= 0:
        raise PowerError(f"the {arguments.reference} power is {reference}")
    faults = []
    summary = [f"{'workload':10s} {'mW':>9s} {'share':>7s} {'limit':>7s}"]
    limits = {name: float(most) for name, most in arguments.ratio}
    for name in workloads:
        share = results[name][0] / reference
        limit = f"{100 * limits[name]:.0f}%" if name in limits else ""
        summary.append(f"{name:10s} {1000 * results[name][0]:9.3f} {100 * share:6.1f}% {limit:>7s}")
        print(f"FIGURE power_{name}_mw {1000 * results[name][0]:.3f}")
        if name in limits:
            print(f"FIGURE power_{name}_pct {100 * share:.1f}")
            if share > limits[name]:
                faults.append(f"{name} is {100 * share:.1f}% of {arguments.reference}, over {100 * limits[name]:.0f}%")
    with open(os.path.join(arguments.work, "power.txt"), "w") as table:
        table.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"power: {line}")
    if faults:
        print(f"power: FAIL, {'; '.join(faults)}")
        return 1
    print(f"power: PASS, every ratio to {arguments.reference} within its limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, PowerError, ViewError) as error:
        print(f"power: FAIL, {error}")
        sys.exit(1)
