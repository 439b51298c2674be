#!/usr/bin/env python3
"""Revision bits of a synthesized netlist: set a bit in metal, or compare two netlists' cells by unit"""

import argparse
import collections
import re
import sys

TIE = r"(TIE(?:LO|HI)x1_ASAP7_75t_R) (\\u_cfg_regs\.u_revision\.g_bit\[(\d+)\]\.u_bit\.u_(low|high)) +\(\s*\.([LH])\((\\\S+ |[^\s()]+)\s*\)"
CELL = re.compile(r"^\s+(\w+) (\\\S+ |\w+) \(", re.M)


def tie_pins(text):
    pins = {}
    for match in re.finditer(TIE, text):
        pins[(int(match.group(3)), match.group(4))] = match
    return pins


def set_bit(arguments):
    text = open(arguments.netlist).read()
    pins = tie_pins(text)
    if len(pins) != 16:
        sys.exit(f"revision: FAIL, {len(pins)} revision tie pins found in {arguments.netlist}, 16 expected")
    low, high = pins[(arguments.bit, "low")], pins[(arguments.bit, "high")]

    # Swap the nets of the bit's two tie cells, the later one first so that the earlier offsets hold
    edits = sorted([(low.start(6), low.end(6), high.group(6)), (high.start(6), high.end(6), low.group(6))], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    open(arguments.out, "w").write(text)
    print(f"revision: bit {arguments.bit} moved from its tie-low to its tie-high cell in {arguments.out}")


def unit_of(name):
    parts = name.strip().lstrip("\\").split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def cell_counts(path):
    counts = collections.Counter()
    for master, name in CELL.findall(open(path).read()):
        if master not in ("module", "input", "output", "wire"):
            counts[(unit_of(name), master)] += 1
    return counts


def compare(arguments):
    before = cell_counts(arguments.before)
    after = cell_counts(arguments.after)
    units = sorted({unit for unit, _ in before} | {unit for unit, _ in after})
    print(f"revision: cells by unit, {arguments.before} against {arguments.after}")
    print(f"{'unit':24} {'before':>8} {'after':>8} {'changed':>8}")
    total = [0, 0, 0]
    for unit in units:
        keys = {key for key in before if key[0] == unit} | {key for key in after if key[0] == unit}
        counts = [sum(before[key] for key in keys), sum(after[key] for key in keys),
                  sum(abs(before[key] - after[key]) for key in keys)]
        total = [sum(pair) for pair in zip(total, counts)]
        print(f"{unit:24} {counts[0]:8} {counts[1]:8} {counts[2]:8}")
    print(f"{'all':24} {total[0]:8} {total[1]:8} {total[2]:8}")
    revision = {key: count for key, count in after.items() if key[0] == "u_cfg_regs" and key[1].startswith("TIE")}
    print(f"revision: tie cells of u_cfg_regs after: {sum(revision.values())}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setting = commands.add_parser("set", help="move one bit's net from its tie-low to its tie-high cell")
    setting.add_argument("--netlist", required=True)
    setting.add_argument("--bit", type=int, required=True)
    setting.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="count two netlists' cells by unit")
    comparing.add_argument("--before", required=True)
    comparing.add_argument("--after", required=True)
    arguments = parser.parse_args()
    set_bit(arguments) if arguments.command == "set" else compare(arguments)


if __name__ == "__main__":
    main()
