#!/usr/bin/env python3
"""Run a check on a bad input and pass only if it fails on the expected miss"""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", required=True, help="pattern of the line that names the miss")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print(f"{arguments.name}: FAIL, no command given")
        return 1

    # Run the check and keep its output
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    expected = re.compile(arguments.expect)
    matched = False
    with open(arguments.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="")
            matched |= bool(expected.search(line))
        status = process.wait()

    if status == 0:
        print(f"{arguments.name}: FAIL, the check passed on the bad input")
        return 1
    if not matched:
        print(f"{arguments.name}: FAIL, the check failed (exit {status}) without the expected miss")
        return 1
    print(f"{arguments.name}: PASS, the check caught the bad input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
