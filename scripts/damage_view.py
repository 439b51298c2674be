#!/usr/bin/env python3
"""Damaged copy of a hand-off view, for the checks' fault runs"""

import argparse
import re
import sys


def drop_block(lines, start, opening="{", closing="}"):
    """Lines without the brace block that opens on line start"""
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count(opening) - lines[end].count(closing)
        if depth == 0 and end > start:
            return lines[:start] + lines[end + 1:]
    raise ValueError("the block has no end")


def damage(kind, name, lines):
    if kind == "lef-pin":
        start = lines.index(f"  PIN {name}\n")
        end = lines.index(f"  END {name}\n")
        return lines[:start] + lines[end + 1:]
    if kind == "lib-pin":
        start = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{name}") {{')
        return drop_block(lines, start)
    if kind == "netlist-instance":
        pattern = re.compile(rf"^\s*\S+\s+\\?{re.escape(name)}\s*\(")
        start = next(index for index, line in enumerate(lines) if pattern.match(line))
        end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(");"))
        return lines[:start] + lines[end + 1:]
    if kind == "sdc-port":
        old, new = name.split(":")
        index = next(index for index, line in enumerate(lines) if f"[get_ports {old}]" in line)
        return lines[:index] + [lines[index].replace(f"[get_ports {old}]", f"[get_ports {new}]")] + lines[index + 1:]
    raise ValueError(f"no damage of kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef-pin", "lib-pin", "netlist-instance", "sdc-port", "gds-top"])
    parser.add_argument("name", help="the pin, instance or cell, or OLD:NEW for a renamed port or top cell")
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()

    # Rename the top cell of a layout
    if arguments.kind == "gds-top":
        import klayout.db as db
        layout = db.Layout()
        layout.read(arguments.source)
        layout.top_cell().name = arguments.name
        layout.write(arguments.out)
        print(f"damage: wrote {arguments.out} with the top cell renamed {arguments.name}")
        return 0

    try:
        lines = open(arguments.source).readlines()
        damaged = damage(arguments.kind, arguments.name, lines)
    except (OSError, ValueError, StopIteration) as error:
        print(f"damage: FAIL, {arguments.kind} {arguments.name} in {arguments.source}: {error or 'not found'}")
        return 1
    with open(arguments.out, "w") as out:
        out.writelines(damaged)
    print(f"damage: wrote {arguments.out}, a copy of {arguments.source} with {arguments.kind} {arguments.name} "
          f"({len(lines) - len(damaged)} lines removed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
