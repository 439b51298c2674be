#!/usr/bin/env python3
"""Register cut of a reference and a netlist, for a proof of the kept registers one by one"""

import argparse
import re
import sys

from netlist import Function, Liberty, ViewError

REFERENCE_CELL = re.compile(r"^  \\\$(\w+)\s+#\($")
REFERENCE_NAME = re.compile(r"^  \) (\S+) \($")
REFERENCE_PIN = re.compile(r"^\s+\.(\w+)\((.*?)\),?$")
REFERENCE_RANGE = re.compile(r"^  wire \[(\d+):(\d+)\] (\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
SUFFIX = re.compile(r"\$_\w+_$")


def plain(name):
    return name.strip().lstrip("\\")


def port_name(prefix, word):
    return prefix + re.sub(r"\W", "_", word)


class Word:
    """One register of the reference, with the place of its wire's right end"""

    def __init__(self, name, wire, width):
        self.name = name
        self.wire = wire
        self.width = width
        self.right = 0
        self.descending = True
        self.scalar = True
        self.seen = []

    def position(self, index):
        return index - self.right if self.descending else self.right - index

    def bit(self, position):
        if self.scalar:
            return self.wire
        index = self.right + position if self.descending else self.right - position
        return f"{self.wire} [{index}]" if self.wire.startswith("\\") else f"{self.wire}[{index}]"


def read_reference(text):
    """Split the reference into lines and find its registers"""
    lines = text.split("\n")
    words = {}
    blocks = []
    index = 0
    while index < len(lines):
        cell = REFERENCE_CELL.match(lines[index])
        if not cell:
            index += 1
            continue
        start = index
        while not REFERENCE_NAME.match(lines[index]):
            index += 1
        end = index
        while lines[end] != "  );":
            end += 1
        index = end + 1
        if "dff" not in cell.group(1) and "dlatch" not in cell.group(1):
            continue
        if cell.group(1) != "dff":
            raise ViewError(f"register cell ${cell.group(1)} is not handled")

        pins = {}
        for line in lines[start:end + 1]:
            pin = REFERENCE_PIN.match(line)
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
        if not re.fullmatch(r"\\\S+|\w+", pins["Q"]):
            raise ViewError(f"register output {pins['Q']} is not a plain wire")
        word = Word(plain(pins["Q"]), pins["Q"], int(re.search(r"'d(\d+)", pins["WIDTH"]).group(1)))
        words[word.name] = word
        blocks.append((start, end, word))

    for left, right, name in REFERENCE_RANGE.findall(text):
        if plain(name) in words:
            words[plain(name)].right = int(right)
            words[plain(name)].descending = int(left) >= int(right)
            words[plain(name)].scalar = False
    return lines, words, blocks


def output_inverted(cell):
    """True where the flop's output gives the complement of what its D pin took with the scan enable low"""
    storage = cell.storage[0]
    data = Function(storage["data"])
    values = []
    for d in (0, 1):
        settings = {name: 0 for name in data.names()}
        settings["D"] = d
        taken = data.evaluate(settings)
        if "SI" in settings:
            settings["SI"] = 1
            if data.evaluate(settings) != taken:
                raise ViewError(f"{cell.name}: the scan input counts with the scan enable low")
        state = {storage["variables"][0]: taken, storage["variables"][1]: 1 - taken}
        values.append([function.evaluate(state) for function in cell.functions.values()][0])
    if values not in ([0, 1], [1, 0]):
        raise ViewError(f"{cell.name}: the output does not follow D")
    return values == [1, 0]


def add_ports(text, ports, declarations):
    """Append ports to the module header and declare them after it"""
    header = re.search(r"^module\s+\w+\s*\((.*?)\);\n", text, re.M | re.S)
    if header is None:
        raise ViewError("no module header")
    listed = header.group(1).rstrip() + ", " + ", ".join(ports)
    return text[:header.start(1)] + listed + ");\n" + "".join(declarations) + text[header.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--keep", nargs="+", required=True, help="starts of the names of the registers that stay")
    parser.add_argument("--out-reference", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--list", required=True, help="file for the names of the flops seen at outputs")
    arguments = parser.parse_args()
    keep = tuple(arguments.keep)

    try:
        library = Liberty(arguments.lib)
        lines, words, blocks = read_reference(open(arguments.reference).read())
        text = open(arguments.netlist).read()

        # Read the flops of the netlist and the loads of each net, through buffers and inverters
        readers = {}
        flops = []
        for match in INSTANCE.finditer(text):
            if match.group(1) not in library.cells:
                continue
            cell = library.cells[match.group(1)]
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            follower = cell.follower()
            for pin, net in pins.items():
                if cell.pins.get(pin) == "input":
                    readers.setdefault(net, []).append((pin, pins.get(follower[1]) if follower else None))
            if cell.storage:
                flops.append((match, cell, plain(match.group(2)), pins))

        def scan_loads_only(net, seen=()):
            for pin, load in readers.get(net, []):
                if load is None and pin != "SI":
                    return False
                if load is not None and load not in seen and not scan_loads_only(load, seen + (net,)):
                    return False
            return True

        # Match each flop with its bit of the reference and replace the cut ones
        pieces = []
        seen_lines = []
        seen_names = []
        position = 0
        cut = 0
        tied = 0
        for match, cell, name, pins in flops:
            outputs = [pins[pin] for pin in cell.outputs if pins.get(pin)]
            source = SUFFIX.sub("", name)
            word, index = words.get(source), 0
            indexed = re.fullmatch(r"(.*)\[(\d+)\]", source)
            if word is None and indexed and indexed.group(1) in words:
                word, index = words[indexed.group(1)], int(indexed.group(2))

            # Tie an element that the reference lacks, such as a lockup latch, if it feeds scan inputs alone
            if word is None:
                if name.startswith(keep) or not all(scan_loads_only(net) for net in outputs):
                    raise ViewError(f"{name} is in no register of the reference and feeds more than scan inputs")
                replacement = [f" assign {net} = 1'b0 ;\n" for net in outputs]
                tied += 1
            elif cell.storage[0]["kind"] != "ff" or not 0 <= word.position(index) < word.width or len(outputs) != 1:
                raise ViewError(f"{name} does not fit the register {word.name} of the reference")
            else:
                inverted = "~" if output_inverted(cell) else ""
                if word.name.startswith(keep):
                    seen_lines.append(f" assign {port_name('seen_', word.name)}[{len(word.seen)}] = "
                                      f"{inverted}{outputs[0]} ;\n")
                    word.seen.append(word.position(index))
                    seen_names.append(name)
                    continue
                replacement = [f" assign {outputs[0]} = {inverted}{port_name('cut_', word.name)}"
                               f"[{word.position(index)}] ;\n"]
                cut += 1
            pieces.append(text[position:match.start()])
            pieces.extend(replacement)
            position = match.end()
        pieces.append(text[position:])

        # Write the reference with the same inputs and outputs
        ports = []
        declarations = []
        body = []
        for start, end, word in blocks:
            if word.name.startswith(keep):
                seen = port_name("seen_", word.name)
                if word.seen:
                    ports.append(seen)
                    declarations.append(f"  output [{len(word.seen) - 1}:0] {seen};\n")
                    body.extend(f"  assign {seen}[{number}] = {word.bit(place)} ;"
                                for number, place in enumerate(word.seen))
                continue
            ports.append(port_name("cut_", word.name))
            declarations.append(f"  input [{word.width - 1}:0] {port_name('cut_', word.name)};\n")
            lines[start:end + 1] = [f"  assign {word.wire} = {port_name('cut_', word.name)} ;"] + [None] * (end - start)
        lines = [line for line in lines if line is not None]
        ending = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
        reference = "\n".join(lines[:ending] + body + lines[ending:])
        if len(set(ports)) != len(ports):
            raise ViewError("two registers give the same port name")
        reference = add_ports(reference, ports, declarations)

        # Write the netlist with the same ports
        netlist = "".join(pieces)
        ending = netlist.rindex("endmodule")
        netlist = netlist[:ending] + "".join(seen_lines) + netlist[ending:]
        netlist = add_ports(netlist, ports, [declaration[1:] for declaration in declarations])
    except (ViewError, KeyError, AttributeError) as error:
        print(f"cut_registers: FAIL, {error}")
        return 1

    open(arguments.out_reference, "w").write(reference)
    open(arguments.out_netlist, "w").write(netlist)
    open(arguments.list, "w").write("".join(f"{name}\n" for name in seen_names))
    kept = [word for word in words.values() if word.name.startswith(keep)]
    seen = sum(len(word.seen) for word in kept)
    unseen = sum(word.width for word in kept) - seen
    print(f"cut_registers: {seen} flops under {', '.join(keep)} seen at outputs ({unseen} bits of the reference have "
          f"none), {cut} other flops and {len(blocks) - len(kept)} registers of the reference made inputs, "
          f"{tied} scan elements tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
