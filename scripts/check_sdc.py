#!/usr/bin/env python3
"""Standalone constraints read by the timer with the final netlist"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"/opt/|\$FLOW_HOME|\$::env|platforms/"), "names a path of the tools or the kit"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival|\{\*\}"), "calls a sign-off procedure"),
    (re.compile(r"^\s*set\s+\w+\s"), "sets a variable"),
]
UNCLOCKED = re.compile(r"^Warning: There are (\d+) unclocked register/latch pins\.$")


def port_delays(path):
    """The set_input_delay and set_output_delay lines of a written SDC, one for each port"""
    return {line.strip() for line in open(path) if re.match(r"set_(input|output)_delay ", line)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--resolved", required=True, help="the port delays that the final stage resolved on the layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spares", help="name pattern of the spare cells, whose flops have their clock pins tied")
    arguments = parser.parse_args()
    name = f"sdc {arguments.mode}"
    misses = []

    for path in (arguments.sdc, arguments.resolved, arguments.netlist):
        if not os.path.isfile(path):
            print(f"{name}: FAIL, {path} is missing")
            return 1

    # The file must stand alone and say that it is generated
    lines = open(arguments.sdc).read().splitlines()
    if not any("generated" in line.lower() for line in lines[:3]):
        misses.append("the first lines do not say that the file is generated")
    for number, line in enumerate(lines, 1):
        code = line.split(";#")[0] if not line.lstrip().startswith("#") else ""
        for pattern, fault in FORBIDDEN:
            if pattern.search(code):
                misses.append(f"line {number} {fault}: {line.strip()}")
    print(f"{name}: {arguments.sdc} has {len(lines)} lines")

    # Read it in the timer with the final netlist, and take the warnings from the reading on
    os.makedirs(arguments.work, exist_ok=True)
    setup = os.path.join(arguments.work, f"read_{arguments.mode}.tcl")
    written = os.path.join(arguments.work, f"written_{arguments.mode}.sdc")
    log = os.path.join(arguments.work, f"read_{arguments.mode}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_sdc.tcl")
    with open(setup, "w") as file:
        file.write(f"set libraries {{{' '.join(os.path.abspath(path) for path in arguments.lib)}}}\n")
        file.write(f"set netlist {{{os.path.abspath(arguments.netlist)}}}\n")
        file.write("set top tomah_me\n")
        file.write(f"set constraints {{{os.path.abspath(arguments.sdc)}}}\n")
        file.write(f"set out {{{os.path.abspath(written)}}}\n")
        file.write(f"source {{{script}}}\n")
    if os.path.exists(written):
        os.remove(written)
    print(f"{name}: reading it in the timer, log in {log}")
    with open(log, "w") as file:
        status = subprocess.run(arguments.timer.split() + [setup], stdout=file, stderr=subprocess.STDOUT).returncode
    output = open(log).read().splitlines()
    start = next((index for index, line in enumerate(output) if line.startswith("sdc: reading")), None)
    if status != 0 or start is None or not os.path.isfile(written):
        misses.append(f"the timer stopped (exit {status}) before it had read and written the constraints")
    else:
        complaints = [line for line in output[start:] if re.match(r"(Warning|Error)", line)]

        # Pass over the unclocked pins only where every one is a spare flop's clock pin, which is tied low
        for index in range(start, len(output)):
            match = UNCLOCKED.match(output[index])
            if not match or not arguments.spares:
                continue
            pins = []
            for line in output[index + 1:]:
                if not line.startswith("  "):
                    break
                pins.append(line.strip())
            count = int(match.group(1))
            if len(pins) == count and all(fnmatch.fnmatchcase(pin, arguments.spares) for pin in pins):
                complaints.remove(output[index])
                print(f"{name}: {count} unclocked pins, every one a spare flop's clock pin tied low")
        misses += [f"timer: {line}" for line in complaints]
        print(f"{name}: the timer read it with {len(complaints)} warnings and errors")

        # The port delays that the timer took must be those that the final stage resolved from at_mean_arrival
        taken = port_delays(written)
        resolved = port_delays(arguments.resolved)
        for line in sorted(resolved - taken)[:5]:
            misses.append(f"resolved on the layout but not taken: {line}")
        for line in sorted(taken - resolved)[:5]:
            misses.append(f"taken but not resolved on the layout: {line}")
        print(f"{name}: {len(taken)} port delays taken, {len(resolved)} resolved on the layout, "
              f"{len(taken & resolved)} equal")

    for miss in misses[:20]:
        print(f"{name}: {miss}")
    if misses:
        print(f"{name}: FAIL, {len(misses)} misses")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
