#!/usr/bin/env python3
"""Copy of a DEF with one pin of a cell moved to another net, with pins taken off their nets, or with one spare group
removed, as a fault for the spare checks"""

import argparse
import os
import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")


class FaultError(Exception):
    pass


def statements(lines):
    """Yield (section, lines of one statement) in file order, with section None outside the sections"""
    section = None
    block = []
    for line in lines:
        words = line.split()
        if section is None:
            if len(words) >= 2 and words[0] in SECTIONS:
                section = words[0]
            yield None, [line]
            continue
        if words[:2] == ["END", section]:
            if block:
                raise FaultError(f"the {section} section ends inside a statement")
            section = None
            yield None, [line]
            continue
        block.append(line)
        if line.rstrip().endswith(";"):
            yield section, block
            block = []
    if section is not None:
        raise FaultError(f"the {section} section has no end")


def split_head(block):
    """The lines of a net statement up to its first +, which hold the connections, and the rest"""
    for index, line in enumerate(block):
        position = f" {line}".find(" + ")
        if position >= 0:
            position = max(position - 1, 0)
            return block[:index] + [line[:position]], [line[position:]] + block[index + 1:]
    return block, []


def statement_name(block):
    words = block[0].split()
    if words[:1] != ["-"] or len(words) < 2:
        raise FaultError(f"cannot read the statement '{block[0].strip()}'")
    return words[1]


def move_pin(source, target, instance, pin, net):
    connection = f"( {instance} {pin} )"
    removed = False
    added = False
    with open(source) as lines, open(target, "w") as output:
        for section, block in statements(lines):
            if section in ("NETS", "SPECIALNETS"):
                name = statement_name(block)
                head, rest = split_head(block)
                if connection in "".join(head):
                    head = [line.replace(f" {connection}", "").replace(connection, "") for line in head]
                    print(f"spare_fault: {instance}/{pin} taken off {name}")
                    removed = True
                if name == net:
                    head[0] = head[0].replace(f"- {name}", f"- {name} {connection}", 1)
                    print(f"spare_fault: {instance}/{pin} put on {name}")
                    added = True
                block = head + rest
            output.writelines(block)
    if not removed:
        raise FaultError(f"no net holds {instance}/{pin}")
    if not added:
        raise FaultError(f"no net {net}")


def open_pins(source, target, pins):
    """Take each pin off its net, where a pin that is already open is left as it is"""
    connections = {}
    for text in pins:
        instance, _, pin = text.rpartition("/")
        if not instance or not pin:
            raise FaultError(f"'{text}' is no instance pin")
        connections[f"( {instance} {pin} )"] = text
    removed = 0
    with open(source) as lines, open(target, "w") as output:
        for section, block in statements(lines):
            if section in ("NETS", "SPECIALNETS"):
                head, rest = split_head(block)
                for connection, text in connections.items():
                    if connection in "".join(head):
                        head = [line.replace(f" {connection}", "").replace(connection, "") for line in head]
                        print(f"spare_fault: {text} taken off {statement_name(block)}")
                        removed += 1
                block = head + rest
            output.writelines(block)
    if removed == 0:
        raise FaultError(f"none of {', '.join(pins)} is on a net")


def remove_group(source, target, prefix):
    instance = re.compile(r"\( (" + re.escape(prefix) + r"\S+) \S+ \)")
    counts = {section: 0 for section in SECTIONS}
    removed_cells = 0
    removed_nets = 0
    kept = []
    with open(source) as lines:
        for section, block in statements(lines):
            if section == "COMPONENTS":
                if statement_name(block).startswith(prefix):
                    removed_cells += 1
                    continue
            elif section in ("NETS", "SPECIALNETS"):
                head, rest = split_head(block)
                text = "".join(head)
                if instance.search(text):
                    head = [instance.sub("", line) for line in head]
                    if section == "NETS" and not re.search(r"\( \S+ \S+ \)", "".join(head)):
                        removed_nets += 1
                        continue
                block = head + rest
            if section:
                counts[section] += 1
            kept.append(block)
    if removed_cells == 0:
        raise FaultError(f"no component named {prefix}*")

    # Write the copy with the sections' counts brought to what is left
    with open(target, "w") as output:
        for block in kept:
            words = block[0].split()
            if len(block) == 1 and len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                block = [f"{words[0]} {counts[words[0]]} ;\n"]
            output.writelines(block)
    print(f"spare_fault: {removed_cells} cells named {prefix}* and {removed_nets} nets left without pins removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move-pin", help="move one pin of a cell from its net to another")
    move.add_argument("source")
    move.add_argument("target")
    move.add_argument("instance", help="the instance as the DEF spells it")
    move.add_argument("pin")
    move.add_argument("net", help="a net or special net of the DEF, such as VSS")
    opening = commands.add_parser("open-pins", help="take pins off their nets, at least one of them connected")
    opening.add_argument("source")
    opening.add_argument("target")
    opening.add_argument("pins", nargs="+", help="INSTANCE/PIN, the instance as the DEF spells it")
    remove = commands.add_parser("remove-group", help="remove every cell whose name starts with a prefix")
    remove.add_argument("source")
    remove.add_argument("target")
    remove.add_argument("prefix", help="such as spare_00_")
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    if arguments.command == "move-pin":
        move_pin(arguments.source, arguments.target, arguments.instance, arguments.pin, arguments.net)
    elif arguments.command == "open-pins":
        open_pins(arguments.source, arguments.target, arguments.pins)
    else:
        remove_group(arguments.source, arguments.target, arguments.prefix)
    print(f"spare_fault: wrote {arguments.target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, FaultError) as error:
        print(f"spare_fault: FAIL, {error}")
        sys.exit(1)
