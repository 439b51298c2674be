#!/usr/bin/env python3
"""Timing view check against the final layout"""

import argparse
import bisect
import gzip
import math
import os
import re
import subprocess
import sys

# Constraints that the check keeps, those that it replaces with its own, and those that a Liberty arc cannot carry
CLOCK_COMMANDS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_case_analysis",
                  "set_disable_timing", "set_timing_derate")
PATH_COMMANDS = ("set_false_path", "set_clock_groups")
REPLACED = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
            "set_propagated_clock")
BOUNDS = ("set_max_delay", "set_min_delay", "set_multicycle_path")

TRANSITION_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD_VARIABLES = ("total_output_net_capacitance",)

CLASSES = ("setup", "hold", "latest output", "earliest output", "output transition", "input capacitance", "clock")


def netlist_ports(path):
    """Port bits of the netlist with their directions, and the bus widths, from its declarations"""
    ports = {}
    buses = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if not match:
                if ports and re.match(r"^\s*\S+\s+\S+\s*\(", line):
                    break
                continue
            direction, high, low, names = match.groups()
            for name in (word.strip().lstrip("\\") for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                buses[name] = (int(high), int(low))
                step = -1 if int(high) >= int(low) else 1
                for index in range(int(high), int(low) + step, step):
                    ports[f"{name}[{index}]"] = direction
    return ports, buses


def table_indices(text):
    """Index values of the view's table templates, by variable"""
    indices = {}
    for body in re.findall(r"lu_table_template\s*\(\s*\w+\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body):
            if number in variables:
                indices.setdefault(variables[number], []).append(sorted(float(value) for value in values.split(",")))
    return indices


def grid_values(indices, variables):
    """The smallest non-zero index, the largest index that no table of these variables exceeds, and the index
    nearest their geometric mean, because the tables are spaced in steps of two"""
    tables = [values for variable in variables for values in indices.get(variable, [])]
    if not tables:
        return []
    largest = min(max(values) for values in tables)
    points = sorted({value for values in tables for value in values if 0 < value <= largest})
    if not points:
        return []
    centre = math.sqrt(points[0] * largest)
    middle = min(points, key=lambda value: abs(math.log(value / centre)))
    return sorted({points[0], middle, largest})


def clock_gate_libraries(paths, work):
    """Libraries with the enable condition dropped from the clock arcs of the integrated clock gates. The timer takes
    the clock arc of a gate as constant once its scan enable is held at 1 by case analysis, which stops the clock at
    every gated register in shift mode; the arc is used unconditionally instead."""
    condition = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')
    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    libraries, removed = [], 0
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            lines = file.readlines()
        if not any("clock_gating_integrated_cell" in line for line in lines):
            libraries.append(path)
            continue
        kept, gate, pin, group = [], False, None, None
        for line in lines:
            words = re.match(r"\s*(\w+)\s*\(\s*\"?(\w*)\"?\s*\)", line)
            if words and words.group(1) == "cell":
                gate, pin = False, None
            elif words and words.group(1) == "pin":
                pin = words.group(2)
            elif words and words.group(1) in ("timing", "internal_power", "leakage_power"):
                group = words.group(1)
            gate |= line.strip().startswith("clock_gating_integrated_cell")
            if gate and pin == "GCLK" and group == "timing" and condition.match(line):
                removed += 1
                continue
            kept.append(line)
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as file:
            file.writelines(kept)
        libraries.append(copy)
    return libraries, removed


def block_end(text, start):
    """Index just past the brace block that opens at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a Liberty group has no end")


def pulse_width_tables(paths):
    """Minimum pulse width tables of the clock pins in the libraries, as {cell: {pin: {"high": [...], "low": [...]}}},
    one (index, values) pair for each conditional group"""
    header = re.compile(r'(?<![\w.])(cell|pin)\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        if "min_pulse_width" not in text:
            continue
        templates = {template: [float(value) for value in index.split(",")] for template, index in
                     re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]*)"', text)}
        headers = [(match.start(), match.group(1), match.group(2)) for match in header.finditer(text)]
        starts = [start for start, _, _ in headers]
        for match in re.finditer(r'timing_type\s*:\s*"?min_pulse_width"?\s*;', text):
            group_start = text.rindex("timing", 0, text.rindex("{", 0, match.start()))
            group = text[group_start:block_end(text, group_start)]
            enclosing = headers[:bisect.bisect(starts, match.start())]
            cell_start, _, cell = next((item for item in reversed(enclosing) if item[1] == "cell"), (None,) * 3)
            pin_start, _, pin = next((item for item in reversed(enclosing) if item[1] == "pin"), (None,) * 3)
            if cell is None or pin is None or pin_start < cell_start:
                raise ValueError(f"{path}: a minimum pulse width group at character {match.start()} lies outside a pin")
            if not re.search(r"^\s*clock\s*:\s*true\s*;", text[pin_start:group_start], re.M):
                continue
            widths = found.setdefault(cell, {}).setdefault(pin, {"high": [], "low": []})
            for table, level in (("rise_constraint", "high"), ("fall_constraint", "low")):
                body = re.search(table + r"\s*\(\s*(\w*)\s*\)\s*\{([^}]*)\}", group)
                if not body:
                    continue
                values = re.search(r"values\s*\((.*?)\)\s*;", body.group(2), re.S)
                if not values:
                    raise ValueError(f"{path}: the {table} of {cell}/{pin} has no values")
                values = [float(value) for value in ",".join(re.findall(r'"([^"]*)"', values.group(1))).split(",")]
                index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body.group(2))
                if index:
                    index = [float(value) for value in index.group(1).split(",")]
                elif len(values) == 1:
                    index = [0.0]
                else:
                    index = templates.get(body.group(1), [])
                if len(index) != len(values):
                    raise ValueError(f"{path}: the {table} of {cell}/{pin} has {len(values)} values for "
                                     f"{len(index)} transitions")
                widths[level].append((index, values))
    return found


def table_value(table, transition):
    """Value of a one-dimensional table, linear between its points and beyond its ends"""
    index, values = table
    if len(values) == 1:
        return values[0]
    place = min(max(bisect.bisect_left(index, transition), 1), len(index) - 1)
    step = (transition - index[place - 1]) / (index[place] - index[place - 1])
    return values[place - 1] + step * (values[place] - values[place - 1])


def pulse_widths(rows, tables):
    """The pulse widths that the view is held to, by transition and clock: over the clock pins of every cell with a
    pulse width group, the largest width W plus the late latency of the opening edge less the early latency of the
    closing edge. W is the larger of the cell's conditional groups at the pin's late slew of the closing edge. No
    uncertainty and no common-path credit are taken."""
    widths, untimed = {}, []
    for (transition, clock), pins in rows.items():
        found = widths.setdefault((transition, clock), {})
        for pin, cell, name, values in pins:
            if "none" in values:
                untimed.append(f"{pin} at {transition} ps")
                continue
            rise_late, rise_early, fall_late, fall_early, rise_slew, fall_slew = map(float, values)
            groups = tables[cell][name]
            for level, slew, latency in (("high", fall_slew, rise_late - fall_early),
                                         ("low", rise_slew, fall_late - rise_early)):
                if not groups[level]:
                    continue
                width = max(table_value(table, slew) for table in groups[level]) + latency
                if level not in found or width > found[level][0]:
                    found[level] = (width, pin)
    return widths, untimed


def split_constraints(path):
    """Clock and path lines of the mode's constraints, with the commands left out; an unknown command is an error"""
    clocks, paths, left_out = [], [], {}
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command in CLOCK_COMMANDS:
            clocks.append(line)
        elif command in PATH_COMMANDS:
            paths.append(line)
        elif command in REPLACED or command in BOUNDS:
            left_out[command] = left_out.get(command, 0) + 1
        else:
            raise ValueError(f"{path} line {number}: {command} is not a constraint that the check knows")
    return clocks, paths, left_out


def tcl_word(text):
    return "{" + text + "}"


def start_timer(stem, title, work, settings, script, timer):
    """Start one timer session in the background"""
    setup = os.path.join(work, f"{stem}.tcl")
    out = os.path.join(work, f"{stem}.txt")
    log = os.path.join(work, f"{stem}.log")
    with open(setup, "w") as file:
        for key, value in settings.items():
            file.write(f"set {key} {tcl_word(value)}\n")
        file.write(f"set out {tcl_word(out)}\n")
        file.write(f"source {tcl_word(os.path.abspath(script))}\n")
    if os.path.exists(out):
        os.remove(out)
    print(f"timing_view: timing the {title} in the timer, log in {log}", flush=True)
    with open(log, "w") as file:
        process = subprocess.Popen(timer + [setup], stdout=file, stderr=subprocess.STDOUT)
    return process, out, log


def finish_timer(name, session):
    """Wait for a session and return its figures and warnings"""
    process, out, log = session
    status = process.wait()
    output = [line.rstrip() for line in open(log)]
    errors = [line for line in output if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(out):
        for line in errors[:5]:
            print(f"timing_view: {line}")
        raise RuntimeError(f"the {name} session failed (exit {status}), see {log}")
    print(f"timing_view: the {name} session finished", flush=True)
    return read_figures(out), [line for line in output if line.startswith("Warning")]


def read_figures(out):
    figures = {"port": {}, "view": {}, "capacitance": {}, "clock": {}, "input": {}, "output": {}, "transition": {},
               "width": {}}
    for line in open(out):
        words = line.split() or [""]
        if words[0] == "port" and len(words) == 3:
            figures["port"][words[1]] = words[2]
        elif words[0] == "view" and len(words) >= 3:
            figures["view"][words[1]] = (words[2], words[3:])
        elif words[0] == "capacitance" and len(words) == 4:
            figures["capacitance"][words[1]] = tuple(words[2:])
        elif words[0] == "clock" and len(words) == 7:
            figures["clock"][(words[1], words[2])] = tuple(words[3:])
        elif words[0] in ("input", "output") and len(words) == 7:
            figures[words[0]][(words[1], words[2], words[3], words[4])] = tuple(words[5:])
        elif words[0] == "transition" and len(words) == 8:
            figures["transition"][(words[1], words[2], words[3])] = tuple(words[4:])
        elif words[0] == "width" and len(words) == 12:
            figures["width"].setdefault((words[1], words[5]), []).append((words[2], words[3], words[4], words[6:]))
        elif words == ["end"]:
            return figures
        else:
            raise RuntimeError(f"unparsed line in {out}: {line.strip()}")
    raise RuntimeError(f"{out} ends before the session's last figure")


def number_text(value):
    return f"{float(value):g}"


class Comparison:
    """Figures of the view against the netlist's, with each one's bound"""

    def __init__(self, tolerance, relative, electrical):
        self.tolerance = tolerance
        self.relative = relative / 100
        self.electrical = electrical / 100
        self.rows = []

    def add(self, kind, label, point, view, flat, electrical=False):
        if view == "none" or flat == "none":
            bound = 0.0
            gap = None if view == flat else float("inf")
        else:
            gap = float(view) - float(flat)
            share = self.electrical if electrical else self.relative
            bound = share * abs(float(flat)) if electrical else max(self.tolerance, share * abs(float(flat)))
        ratio = 0.0 if not gap else abs(gap) / bound if bound else float("inf")
        self.rows.append({"class": kind, "label": label, "point": point, "view": view, "flat": flat, "gap": gap,
                          "bound": bound, "ratio": ratio})

    def misses(self):
        return [row for row in self.rows if row["ratio"] > 1]


def describe(row):
    unit = "fF" if row["class"] == "input capacitance" else "ps"
    gap = "" if row["gap"] in (None, float("inf")) else f", {row['gap']:+.3f} {unit} against {row['bound']:.3f}"
    where = f" {row['point']}" if row["point"] else ""
    return f"{row['label']}{where}: {row['view']} {unit} in the view, {row['flat']} {unit} in the netlist{gap}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view of the block")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and macros at the view's corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the mode")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--relative", type=float, required=True, help="percent either way, where larger than the ps")
    parser.add_argument("--electrical", type=float, required=True,
                        help="percent either way for output transitions and input capacitances")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist-figures", nargs="+", default=[],
                        help="figures of earlier netlist sessions of the same layout; the first that exists is reused")
    arguments = parser.parse_args()
    name = f"timing_view {arguments.mode} {arguments.corner}"

    # Read the view's name and table indices, the ports of the netlist and the constraints
    for path in (arguments.view, arguments.netlist, arguments.spef, arguments.sdc, *arguments.lib):
        if not os.path.isfile(path):
            print(f"{name}: FAIL, {path} is missing")
            return 1
    view_text = open(arguments.view).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", view_text, re.M)
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", view_text)
    if not library or not cell:
        print(f"{name}: FAIL, no library or cell found in {arguments.view}")
        return 1
    indices = table_indices(view_text)
    transitions = grid_values(indices, TRANSITION_VARIABLES)
    loads = grid_values(indices, LOAD_VARIABLES)
    if len(transitions) < 3 or len(loads) < 3:
        print(f"{name}: FAIL, the view's table templates give {len(transitions)} input transitions and {len(loads)} "
              f"output loads, fewer than 3")
        return 1
    ports, buses = netlist_ports(arguments.netlist)
    try:
        clock_lines, path_lines, left_out = split_constraints(arguments.sdc)
    except ValueError as error:
        print(f"{name}: FAIL, {error}")
        return 1
    derates = [line for line in clock_lines if line.split()[0] == "set_timing_derate"]
    if not derates:
        print(f"{name}: FAIL, {arguments.sdc} sets no derate for the netlist")
        return 1
    print(f"{name}: {arguments.view} holds cell {cell.group(1)} of library {library.group(1)}; "
          f"the netlist has {len(ports)} port bits")
    print(f"{name}: grid of input transitions {', '.join(map(number_text, transitions))} ps and output loads "
          f"{', '.join(map(number_text, loads))} fF, from the view's table templates")
    left_out_text = ", ".join(f"{count} {command}" for command, count in sorted(left_out.items()))
    print(f"{name}: {len(clock_lines)} clock and {len(path_lines)} path constraints kept, {len(derates)} derates on "
          f"the netlist only; left out {left_out_text}")
    os.makedirs(arguments.work, exist_ok=True)

    # Write a wrapper that places the block alone, with a port for each of its ports
    wrapper = os.path.join(arguments.work, "wrapper.v")
    names = []
    for port in ports:
        base = port.split("[")[0]
        if base not in names:
            names.append(base)
    with open(wrapper, "w") as file:
        file.write(f"module view_wrapper ({', '.join(names)});\n")
        for base in names:
            direction = ports[base] if base in ports else ports[f"{base}[{buses[base][0]}]"]
            width = f"[{buses[base][0]}:{buses[base][1]}] " if base in buses else ""
            file.write(f"  {direction} {width}{base};\n")
        file.write(f"  {cell.group(1)} u_block ({', '.join(f'.{base}({base})' for base in names)});\n")
        file.write("endmodule\n")

    # Split the constraints for both sessions; the view carries the derates itself, so it is timed without any
    constraint_files = {}
    for session, lines in (("view_clocks", [line for line in clock_lines if line not in derates]),
                           ("netlist_clocks", clock_lines), ("paths", path_lines)):
        constraint_files[session] = os.path.join(arguments.work, f"{session}.sdc")
        with open(constraint_files[session], "w") as file:
            file.write("\n".join(lines) + "\n")

    # Time the view in the wrapper, and the final netlist with its parasitics in one session for the clocks and one
    # for each output load, all at once. Each load takes a session of its own because the timer keeps the reduced
    # model of each output net that it built for the first load, and reading the parasitics again after each change
    # of load takes longer.
    earlier = next((path for path in arguments.netlist_figures if os.path.isfile(path)), None)
    libraries = arguments.lib
    if not earlier:
        libraries, removed = clock_gate_libraries(arguments.lib, arguments.work)
        print(f"{name}: {removed} clock arcs of clock gates taken without their enable condition")
    width_tables = pulse_width_tables(arguments.lib)
    width_cells = " ".join(f"{cell} {{{' '.join(sorted(pins))}}}" for cell, pins in sorted(width_tables.items()))
    print(f"{name}: {sum(map(len, width_tables.values()))} clock pins of {len(width_tables)} cells have a minimum "
          f"pulse width in the libraries")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
    timer = arguments.timer.split()
    transition_text = " ".join(map(number_text, transitions))
    view_settings = {
        "libraries": os.path.abspath(arguments.view), "netlist": wrapper, "top": "view_wrapper", "spef": "",
        "clock_constraints": constraint_files["view_clocks"], "path_constraints": constraint_files["paths"],
        "view_cell": f"{library.group(1)}/{cell.group(1)}", "transitions": transition_text,
        "loads": " ".join(map(number_text, loads)), "measure_clocks": "1",
    }
    netlist_settings = {
        "libraries": " ".join(os.path.abspath(path) for path in libraries),
        "netlist": os.path.abspath(arguments.netlist), "top": cell.group(1), "spef": os.path.abspath(arguments.spef),
        "clock_constraints": constraint_files["netlist_clocks"], "path_constraints": constraint_files["paths"],
        "width_cells": width_cells, "transitions": transition_text,
    }
    netlist_sessions = [("netlist_clocks", "netlist's clocks", {**netlist_settings, "loads": "", "measure_clocks": "1"})]
    for index, load in enumerate(loads, 1):
        netlist_sessions.append((f"netlist_load{index}", f"netlist at {number_text(load)} fF",
                                 {**netlist_settings, "loads": number_text(load), "measure_clocks": "0"}))
    sessions = []
    try:
        sessions.append(("view", start_timer("view", "view", arguments.work, view_settings, script, timer)))
        if not earlier:
            sessions += [(title, start_timer(stem, title, arguments.work, settings, script, timer))
                         for stem, title, settings in netlist_sessions]
        view, warnings = finish_timer(*sessions[0])

        # Gather the netlist's figures in one file, which the fault runs take again
        if sessions[1:]:
            earlier = os.path.join(arguments.work, "netlist.txt")
            with open(earlier + ".part", "w") as merged:
                for title, session in sessions[1:]:
                    finish_timer(title, session)
                    merged.writelines(line for line in open(session[1]) if line.strip() != "end")
                merged.write("end\n")
            os.replace(earlier + ".part", earlier)
        else:
            print(f"timing_view: taking the netlist's figures from {earlier}")
        flat = read_figures(earlier)
    except (RuntimeError, OSError, IndexError) as error:
        for _, (process, _, _) in sessions:
            if process.poll() is None:
                process.kill()
        print(f"{name}: FAIL, {error}")
        return 1
    misses = []

    # Take the netlist's pulse widths from the latencies and slews of its clock pins
    held_widths, untimed = pulse_widths(flat["width"], width_tables)
    if not flat["width"]:
        misses.append("the netlist session timed no clock pin of a cell with a minimum pulse width")
    if untimed:
        misses.append(f"{len(untimed)} clock pins have no latency in the netlist, the first {untimed[0]}")

    # The view alone must read and link without a warning; the kit's own Liberty files give some in the netlist's
    # session, which are left aside
    misses += [f"timer: {line}" for line in warnings]

    # Hold the view's ports to the netlist's, with their directions
    view_pins = {pin: value for pin, value in view["view"].items() if pin not in buses}
    for port, direction in ports.items():
        if port not in view_pins:
            misses.append(f"port {port} is missing from the view")
        elif view_pins[port][0] != direction:
            misses.append(f"port {port} is {view_pins[port][0]} in the view, {direction} in the netlist")
    for pin in view_pins:
        if pin not in ports:
            misses.append(f"the view has pin {pin}, which the netlist lacks")
    print(f"{name}: {len(view_pins)} pins in the view against {len(ports)} port bits")

    # Each clock needs its minimum period and both minimum pulse widths in the view
    clock_names = sorted({clock for _, clock in flat["clock"]})
    for clock in clock_names:
        roles = {arc.split(":")[1] for arc in view_pins.get(clock, (None, []))[1]}
        for role, text in (("period", "minimum period"), ("width", "minimum pulse width")):
            if role not in roles:
                misses.append(f"clock {clock} has no {text} in the view")

    # Both sessions must have timed the same ports, clocks and points
    for kind in ("capacitance", "clock", "input", "output", "transition"):
        for key in sorted(set(view[kind]) ^ set(flat[kind])):
            side = "view" if key in view[kind] else "netlist"
            misses.append(f"{kind} figures for {' '.join(key) if isinstance(key, tuple) else key} come from the "
                          f"{side} alone")

    # Compare every figure at every point of the grid, the view's against the netlist's
    comparison = Comparison(arguments.tolerance, arguments.relative, arguments.electrical)
    for port, (low, high) in flat["capacitance"].items():
        view_figures = view["capacitance"].get(port, ("none", "none"))
        comparison.add("input capacitance", f"smallest capacitance of {port}", "", view_figures[0], low, True)
        comparison.add("input capacitance", f"largest capacitance of {port}", "", view_figures[1], high, True)
    width_lines = []
    for (transition, clock), flat_figures in sorted(flat["clock"].items(), key=lambda item: (item[0][1],
                                                                                             float(item[0][0]))):
        point = f"at {transition} ps"
        view_figures = view["clock"].get((transition, clock), ("none",) * 4)
        comparison.add("clock", f"minimum period of {clock}", point, view_figures[1], flat_figures[1])
        for level, view_value, timer_value in zip(("high", "low"), view_figures[2:], flat_figures[2:]):
            width, pin = held_widths.get((transition, clock), {}).get(level, (None, None))
            held = "none" if width is None else f"{width:.3f}"
            comparison.add("clock", f"minimum {level} pulse of {clock}", point, view_value, held)
            width_lines.append(f"{clock} {level} at {transition} ps: {view_value} ps in the view, {held} ps held "
                               f"(set by {pin}), {timer_value} ps by the timer's own check")
    for kind, labels in (("input", ("setup", "hold")), ("output", ("latest output", "earliest output"))):
        for key, flat_figures in flat[kind].items():
            transition, load, port, clock = key
            view_figures = view[kind].get(key, ("none", "none"))
            point = f"at {transition} ps, {load} fF"
            for label, view_value, flat_value in zip(labels, view_figures, flat_figures):
                comparison.add(label, f"{label} of {port} against {clock}", point, view_value, flat_value)
    for key, flat_figures in flat["transition"].items():
        transition, load, port = key
        view_figures = view["transition"].get(key, ("none",) * 4)
        for label, view_value, flat_value in zip(("latest rise", "latest fall", "earliest rise", "earliest fall"),
                                                 view_figures, flat_figures):
            comparison.add("output transition", f"{label} transition of {port}", f"at {transition} ps, {load} fF",
                           view_value, flat_value, True)
    points = {(key[0], key[1]) for key in flat["input"]} | {(key[0], key[1]) for key in flat["output"]}
    expected = {(number_text(transition), number_text(load)) for transition in transitions for load in loads}
    if points != expected:
        misses.append(f"the netlist's figures cover points {sorted(points)}, not the view's grid {sorted(expected)}")

    # Report the pulse widths beside the timer's own check, which credits the common path and takes the last of the
    # conditional groups, then each point of the grid and the worst figures of each class
    width_lines.insert(0, "minimum pulse widths held: the largest W + late latency of the opening edge - early latency "
                          "of the closing edge over the clock pins of flops, latches and clock gates, with W the larger "
                          "of the cell's conditional groups at the pin's late slew of the closing edge, and no "
                          "uncertainty or common-path credit; the timer's own check is not held")
    for line in width_lines:
        print(f"{name}: {line}")
    report = os.path.join(arguments.work, "report.txt")
    with open(report, "w") as file:
        file.writelines(f"{line}\n" for line in width_lines)
        for row in comparison.rows:
            verdict = "MISS" if row["ratio"] > 1 else "ok"
            file.write(f"{verdict:4} {row['class']:18} {describe(row)}\n")
    for transition, load in sorted(expected, key=lambda point: (float(point[0]), float(point[1]))):
        point = f"at {transition} ps, {load} fF"
        rows = [row for row in comparison.rows if row["point"] == point]
        missed = [row for row in rows if row["ratio"] > 1]
        worst = max(rows, key=lambda row: row["ratio"], default=None)
        text = f"; worst {describe(worst)}" if worst else ""
        print(f"{name}: point {transition} ps, {load} fF: {len(rows)} figures, {len(missed)} misses{text}")
    print(f"{name}: worst figures by class, all {len(comparison.rows)} in {report}")
    for kind in CLASSES:
        rows = sorted((row for row in comparison.rows if row["class"] == kind), key=lambda row: -row["ratio"])
        missed = sum(row["ratio"] > 1 for row in rows)
        untimed = sum(row["view"] == row["flat"] == "none" for row in rows)
        print(f"{name}:   {kind}: {len(rows) - untimed} figures, {untimed} pairs without a path on either side, "
              f"{missed} misses")
        for row in rows[:5 if missed else 2]:
            print(f"{name}:     {'MISS' if row['ratio'] > 1 else 'worst'} {describe(row)}")

    for miss in misses[:30]:
        print(f"{name}: {miss}")
    if len(misses) > 30:
        print(f"{name}: and {len(misses) - 30} more misses of ports, clocks or points")
    count = len(misses) + len(comparison.misses())
    if count:
        print(f"{name}: FAIL, {count} misses")
        return 1
    print(f"{name}: PASS, {len(comparison.rows)} figures within their bounds")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"timing_view: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
