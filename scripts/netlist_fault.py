#!/usr/bin/env python3
"""Copy of a netlist with one pin of one cell tied to a constant or one cell swapped, as a fault for the checks"""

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
    parser.add_argument("--instance", default="*", help="instance name pattern, in which only * is special")
    parser.add_argument("--index", type=int, required=True, help="which matching instance, in file order")
    parser.add_argument("--pin")
    parser.add_argument("--value", choices=("0", "1"))
    parser.add_argument("--swap", help="the cell that takes the place of the matching one")
    arguments = parser.parse_args()
    if bool(arguments.swap) == bool(arguments.pin and arguments.value):
        parser.error("give either --pin and --value, or --swap")

    text = open(arguments.source).read()
    instance = re.compile(".*".join(re.escape(part) for part in arguments.instance.split("*")) + "$")
    matches = [match for match in INSTANCE.finditer(text)
               if fnmatch.fnmatch(match.group(1), arguments.cell)
               and instance.match(match.group(2).strip().lstrip("\\"))]
    if arguments.index >= len(matches):
        print(f"netlist_fault: only {len(matches)} instances of {arguments.cell} named {arguments.instance} "
              f"in {arguments.source}")
        return 1
    match = matches[arguments.index]
    name = match.group(2).strip()

    # Swap the cell
    if arguments.swap:
        os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
        with open(arguments.target, "w") as output:
            output.write(text[:match.start(1)] + arguments.swap + text[match.end(1):])
        print(f"netlist_fault: {name} ({match.group(1)}) swapped for {arguments.swap} in {arguments.target}")
        return 0

    # Tie the pin
    pins, count = re.subn(r"\." + re.escape(arguments.pin) + r"\([^()]*\)", f".{arguments.pin}(1'b{arguments.value})",
                          match.group(3))
    if count != 1:
        print(f"netlist_fault: {name} has no pin {arguments.pin}")
        return 1
    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    with open(arguments.target, "w") as output:
        output.write(text[:match.start(3)] + pins + text[match.end(3):])
    print(f"netlist_fault: {arguments.pin} of {name} ({match.group(1)}) tied to {arguments.value} "
          f"in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
