#!/usr/bin/env python3
"""Four-state runs of the testbench"""

import argparse
import os
import shlex
import subprocess
import sys

FOUR_STATE_SEEN = "four_state: undriven variables read X"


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
        print(f"four_state: running '{plusargs}', log in {log_path}")
        with open(log_path, "w") as log:
            process = subprocess.Popen(shlex.split(arguments.simulate) + shlex.split(plusargs), stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith(("four_state:", "BENCH", "ERROR")):
                    print(line.rstrip())
            status = process.wait()
        lines = [line.strip() for line in open(log_path, errors="replace")]
        problems = []
        if status != 0:
            problems.append(f"exit {status}")
        if not any(line.startswith(FOUR_STATE_SEEN) for line in lines):
            problems.append("no sign of a four-state run")
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            problems.append("no BENCH PASS")
        if problems:
            failures += 1
            print(f"four_state: '{plusargs}' FAIL, {', '.join(problems)}")
        else:
            print(f"four_state: '{plusargs}' passed with no unknown control output after reset")

    if failures:
        print(f"four_state: FAIL, {failures} of {len(arguments.run)} runs failed")
        return 1
    print(f"four_state: PASS, {len(arguments.run)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
