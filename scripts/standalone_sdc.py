#!/usr/bin/env python3
"""Standalone constraints of one mode, with the clock edges of the sign-off procedures written out"""

import argparse
import re
import sys

COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load", "set_timing_derate",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "set_propagated_clock",
}


class Unparsed(Exception):
    pass


def read_edges(path, mode):
    """Reference pin and mean arrivals of each clock in the mode"""
    edges = {}
    for line in open(path):
        words = line.split()
        if len(words) < 5 or len(words) % 2 == 0:
            raise Unparsed(f"{path}: {line.strip()}")
        if words[0] != mode:
            continue
        edges[words[1]] = {"pin": words[2], "arrivals": dict(zip(words[3::2], words[4::2]))}
    if not edges:
        raise Unparsed(f"{path} holds no clock of mode {mode}")
    return edges


def merge_concat(text):
    """[concat [get_ports {A}] [get_ports {B}]] as one [get_ports {A B}]"""
    pattern = re.compile(r"\[concat((?:\s+\[get_ports \{[^{}]*\}\])+)\s*\]")
    while True:
        match = pattern.search(text)
        if not match:
            return text
        names = " ".join(re.findall(r"\[get_ports \{([^{}]*)\}\]", match.group(1)))
        text = text[:match.start()] + f"[get_ports {{{names}}}]" + text[match.end():]


def convert(lines, edges, corner_names):
    ports = {}
    clock_words = {}
    clock_of_line = None
    out = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()

        # Keep comments and blank lines, and drop the sign-off procedures
        if not stripped or stripped.startswith("#"):
            out.append(line.rstrip())
            continue
        if re.fullmatch(r"source\s+\S*/signoff/sdc\.tcl", stripped):
            if out and out[-1] == "":
                out.pop()
            continue

        # Take the clock edges and port lists that later lines name
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
        if match:
            variable, clock = match.groups()
            if clock not in edges:
                raise Unparsed(f"line {number}: no clock edge recorded for {clock}")
            pin = edges[clock]["pin"]
            clock_words[variable] = (clock, f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
            arrivals = ", ".join(f"{value} ps at {corner_names.get(corner, corner)}"
                                 for corner, value in edges[clock]["arrivals"].items())
            out.append(f"# Port delays on {clock} count from its rising edge at {pin}, the register nearest the")
            out.append(f"# tree's mean arrival ({arrivals} after the {clock} port).")
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s+\{[^{}]*\}\])", stripped)
        if match:
            ports[match.group(1)] = match.group(2)
            continue

        # Write the variables out
        text, _, comment = line.rstrip().partition(";#")
        edge = None
        for variable, (clock, words) in clock_words.items():
            if f"{{*}}${variable}" in text:
                text = text.replace(f"{{*}}${variable}", words)
                edge = clock
        for variable, value in ports.items():
            text = re.sub(rf"\${variable}\b", lambda _: value, text)
        text = merge_concat(text)
        if "$" in text.replace("$_DFF", "") or "{*}" in text or "[concat" in text:
            raise Unparsed(f"line {number}: {stripped}")
        command = text.split()[0]
        if command not in COMMANDS:
            raise Unparsed(f"line {number}: {command} is not a constraint that the hand-off keeps")
        if edge:
            comment = f" rising {edge} at the reference pin" + (f", {comment.strip()}" if comment.strip() else "")
        out.append(text.rstrip() + (f" ;#{comment}" if comment else ""))

    # Propagate the clocks after the last one is made, because the port delays count from registers on the tree
    clocks = [index for index, line in enumerate(out) if line.startswith("create_clock")]
    if not clocks:
        raise Unparsed("no create_clock")
    out.insert(clocks[-1] + 1, "set_propagated_clock [all_clocks] ;# port delays count from registers on the built tree")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--edges", required=True)
    parser.add_argument("--target", required=True, help="make target that writes the file")
    parser.add_argument("--corner", action="append", default=[], help="NAME=LABEL, such as slow=SS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    corner_names = dict(item.split("=", 1) for item in arguments.corner)

    try:
        edges = read_edges(arguments.edges, arguments.mode)
        lines = open(arguments.sdc).read().splitlines()
        title = lines[0].lstrip("# ").strip() if lines and lines[0].startswith("#") else arguments.mode
        body = convert(lines[1:], edges, corner_names)
    except (Unparsed, OSError) as error:
        print(f"sdc: FAIL, {arguments.sdc}: {error}")
        return 1

    corners = sorted({corner for edge in edges.values() for corner in edge["arrivals"]})
    header = [f"# {title} at {', '.join(corner_names.get(corner, corner) for corner in corners)}, standalone",
              f"# Generated by 'make {arguments.target}' from {arguments.sdc} and the final layout,"
              " so edit the source, not this file."]
    if len(corners) == 1:
        header.append("# Time this corner alone with this file, because its port budgets count from the register nearest")
        header.append("# the mean arrival at this corner, and the other corner's file names its own.")
    with open(arguments.out, "w") as out:
        out.write("\n".join(header + body).rstrip() + "\n")
    print(f"sdc: wrote {arguments.out} from {arguments.sdc}, with {len(edges)} clock edges written out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
