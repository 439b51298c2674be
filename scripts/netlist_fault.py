#!/usr/bin/env python3
"""Copy of a netlist with one pin of one cell tied to a constant, as a fault for the netlist checks"""

import argparse
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True, help="cell name pattern")
    parser.add_argument("--index", type=int, required=True, help="which matching instance, in file order")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=("0", "1"), required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    matches = [match for match in INSTANCE.finditer(text) if fnmatch.fnmatch(match.group(1), arguments.cell)]
    if arguments.index >= len(matches):
        print(f"netlist_fault: only {len(matches)} instances of {arguments.cell} in {arguments.source}")
        return 1
    match = matches[arguments.index]
    pins, count = re.subn(r"\." + re.escape(arguments.pin) + r"\([^()]*\)", f".{arguments.pin}(1'b{arguments.value})",
                          match.group(3))
    if count != 1:
        print(f"netlist_fault: {match.group(2).strip()} has no pin {arguments.pin}")
        return 1
    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    with open(arguments.target, "w") as output:
        output.write(text[:match.start(3)] + pins + text[match.end(3):])
    print(f"netlist_fault: {arguments.pin} of {match.group(2).strip()} ({match.group(1)}) tied to {arguments.value} "
          f"in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
