#!/usr/bin/env python3
"""Clock gate activity of masked lanes and of the idle block, on the RTL"""

import argparse
import os
import re
import shlex
import subprocess
import sys

IDLE = re.compile(r"gate_activity: idle from (\d+) to (\d+) ns")
LANES_OFF = re.compile(r"gate_activity: lanes 0x([0-9a-f]+) left out from (\d+) to (\d+) ns")
SUMMARY = re.compile(r"gate_activity: (\d+) gates watched, (\d+) pulses")
FIGURE = re.compile(r"FIGURE (\w+) (\d+)")


def covered(stretches, start, end):
    """Whether one watched stretch holds the whole window."""
    return any(first <= start and end <= last for first, last in stretches)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command, followed by the plusargs of a run")
    parser.add_argument("--run", action="append", required=True, metavar="PLUSARGS")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    failures = 0
    for index, plusargs in enumerate(arguments.run):
        log_path = os.path.join(arguments.work, f"run_{index}.log")
        print(f"gate_activity: running '{plusargs}', log in {log_path}")
        with open(log_path, "w") as log:
            process = subprocess.Popen(shlex.split(arguments.simulate) + shlex.split(plusargs), stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            shown = 0
            for line in process.stdout:
                log.write(line)
                if line.startswith("BENCH") or ("gate_activity:" in line and shown < 12):
                    print(line.rstrip())
                    shown += "gate_activity:" in line
            status = process.wait()

        lines = [line.strip() for line in open(log_path, errors="replace")]
        figures = {found[1]: int(found[2]) for line in lines if (found := FIGURE.fullmatch(line))}
        idle = [(int(found[1]), int(found[2])) for line in lines if (found := IDLE.search(line))]
        lanes_off = [(int(found[2]), int(found[3])) for line in lines if (found := LANES_OFF.search(line)) and int(found[1], 16)]
        summaries = [found for line in lines if (found := SUMMARY.search(line))]
        problems = []
        if status != 0:
            problems.append(f"exit {status}")
        if any("%Error" in line or line.startswith("ERROR") for line in lines):
            problems.append("errors reported")
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            problems.append("no BENCH PASS")
        windows = ("quarter_from_ns", "quarter_to_ns", "idle_from_ns", "idle_to_ns")
        if not all(name in figures for name in windows):
            problems.append("no quarter and idle windows printed")
        else:
            if not covered(idle, figures["idle_from_ns"], figures["idle_to_ns"]):
                problems.append("the idle window was not watched as idle")
            if not covered(lanes_off, figures["quarter_from_ns"], figures["quarter_to_ns"]):
                problems.append("no lane was left out for the whole quarter window")
        if not summaries:
            problems.append("no gate summary")
        elif int(summaries[-1][1]) == 0:
            problems.append("no clock gate watched")
        elif int(summaries[-1][2]):
            problems.append(f"{summaries[-1][2]} pulses of closed gates")
        if problems:
            failures += 1
            print(f"gate_activity: '{plusargs}' FAIL, {', '.join(problems)}")
        else:
            print(f"gate_activity: '{plusargs}' passed, {summaries[-1][1]} gates watched, {len(idle)} idle stretches, no pulse")

    if failures:
        print(f"gate_activity: FAIL, {failures} of {len(arguments.run)} runs failed")
        return 1
    print(f"gate_activity: PASS, {len(arguments.run)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
