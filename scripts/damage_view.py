#!/usr/bin/env python3
"""Damaged copy of a hand-off view, for the checks' fault runs"""

import argparse
import re
import sys


def block_end(lines, start):
    """Index of the line that closes the brace block opening on line start"""
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0 and end > start:
            return end
    raise ValueError("the block has no end")


def drop_block(lines, start):
    """Lines without the brace block that opens on line start"""
    return lines[:start] + lines[block_end(lines, start) + 1:]


def timing_groups(lines, pin):
    """Start and end of each timing group of a Liberty pin, with its timing type"""
    start = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{')
    end = block_end(lines, start)
    groups = []
    for index in range(start + 1, end):
        if lines[index].strip().startswith("timing()"):
            close = block_end(lines, index)
            kind = re.search(r"timing_type\s*:\s*(\w+)", "".join(lines[index:close]))
            groups.append((index, close, kind.group(1) if kind else ""))
    return groups


def table_values(text, table):
    """Values of one table of a timing group, with the span of their text"""
    match = re.search(rf"\b{table}\s*\(\s*\w*\s*\)\s*\{{\s*values\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        return None, None
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(1))], match.span(1)


def write_values(text, span, values, rows):
    """Text of a table with new values, laid out in the given number of rows"""
    width = len(values) // rows
    body = ",\\\n".join('"' + ",".join(f"{value:g}" for value in values[row * width:(row + 1) * width]) + '"'
                         for row in range(rows))
    return text[:span[0]] + body + text[span[1]:]


def change_tables(text, tables, change):
    for table in tables:
        values, span = table_values(text, table)
        if values is None:
            continue
        rows = max(1, text[span[0]:span[1]].count('"') // 2)
        text = write_values(text, span, change(values), rows)
    return text


def damage(kind, name, lines, amount=None):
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
    if kind == "lib-underate":
        groups = [group for group in timing_groups(lines, name) if group[2] in ("rising_edge", "falling_edge")]
        if not groups:
            raise ValueError("the pin has no clock-to-output arc")

        # Take the group with the largest delays, because a view may give early and late arcs in groups of their own
        def largest(group):
            return max(table_values("".join(lines[group[0]:group[1]]), "cell_rise")[0] or [0])
        late = max(groups, key=largest)
        text = change_tables("".join(lines[late[0]:late[1] + 1]), ("cell_rise", "cell_fall"),
                             lambda values: [value / amount for value in values])
        return lines[:late[0]] + text.splitlines(keepends=True) + lines[late[1] + 1:]
    if kind in ("lib-point", "lib-timing"):
        pin, timing_type = name.split(":")
        groups = [group for group in timing_groups(lines, pin) if group[2] == timing_type]
        if not groups:
            raise ValueError(f"the pin has no {timing_type} arc")
        if kind == "lib-timing":
            for start, end, _ in reversed(groups):
                lines = lines[:start] + lines[end + 1:]
            return lines
        start, end, _ = groups[0]
        text = change_tables("".join(lines[start:end + 1]), ("rise_constraint", "fall_constraint"),
                             lambda values: values[:-1] + [values[-1] + amount])
        return lines[:start] + text.splitlines(keepends=True) + lines[end + 1:]
    if kind == "sdc-port":
        old, new = name.split(":")
        index = next(index for index, line in enumerate(lines) if f"[get_ports {old}]" in line)
        return lines[:index] + [lines[index].replace(f"[get_ports {old}]", f"[get_ports {new}]")] + lines[index + 1:]
    raise ValueError(f"no damage of kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef-pin", "lib-pin", "lib-underate", "lib-point", "lib-timing",
                                         "netlist-instance", "sdc-port", "gds-top"])
    parser.add_argument("name", help="the pin, instance or cell, OLD:NEW for a renamed port or top cell, or "
                                     "PIN:TIMING_TYPE for an arc of a Liberty pin")
    parser.add_argument("--amount", type=float,
                        help="derate that divides the late clock-to-output tables, or ps added to the last point "
                             "of each constraint table")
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
        if arguments.kind in ("lib-underate", "lib-point") and not arguments.amount:
            raise ValueError("--amount is needed")
        damaged = damage(arguments.kind, arguments.name, lines, arguments.amount)
    except (OSError, ValueError, StopIteration) as error:
        print(f"damage: FAIL, {arguments.kind} {arguments.name} in {arguments.source}: {error or 'not found'}")
        return 1
    with open(arguments.out, "w") as out:
        out.writelines(damaged)
    changed = sum(1 for old, new in zip(lines, damaged) if old != new) if len(lines) == len(damaged) else 0
    print(f"damage: wrote {arguments.out}, a copy of {arguments.source} with {arguments.kind} {arguments.name} "
          f"({len(lines) - len(damaged)} lines removed, {changed} changed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
