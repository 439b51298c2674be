#!/usr/bin/env python3
"""Symmetry statement of the abstract"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symmetry", required=True, help="the symmetry to declare, such as Y")
    parser.add_argument("source")
    parser.add_argument("out", help="the abstract with the statement, which may be the source itself")
    arguments = parser.parse_args()

    # Read the whole abstract first, so that it can be rewritten in place
    try:
        lines = open(arguments.source).readlines()
    except OSError as error:
        print(f"symmetry: FAIL, {error}")
        return 1

    # Replace a statement that the abstract already has, so that the step can run twice
    declared = [line.strip() for line in lines if line.split()[:1] == ["SYMMETRY"]]
    if declared:
        print(f"symmetry: replacing {' and '.join(declared)}")
        lines = [line for line in lines if line.split()[:1] != ["SYMMETRY"]]

    # Put the statement after the size of the one macro, indented as the size
    macros = [index for index, line in enumerate(lines) if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        print(f"symmetry: FAIL, {arguments.source} holds {len(macros)} macros, not one")
        return 1
    size = next((index for index in range(macros[0], len(lines)) if lines[index].split()[:1] == ["SIZE"]), None)
    if size is None:
        print(f"symmetry: FAIL, the macro in {arguments.source} has no SIZE")
        return 1
    indent = lines[size][:len(lines[size]) - len(lines[size].lstrip())]
    lines.insert(size + 1, f"{indent}SYMMETRY {arguments.symmetry} ;\n")
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    print(f"symmetry: PASS, wrote {arguments.out} with SYMMETRY {arguments.symmetry} after line {size + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
