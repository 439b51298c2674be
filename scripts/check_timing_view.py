#!/usr/bin/env python3
"""Timing view check against the final layout"""

import argparse
import os
import re
import subprocess
import sys
import tomllib

ENVIRONMENT = ("create_clock", "set_case_analysis", "set_load", "set_timing_derate")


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


def environment(sdc, cell_derates):
    """Clocks, loads, case analysis, false paths from ports and derates of the constraints, those on named cells
    where asked"""
    lines = []
    for line in open(sdc):
        words = line.split()
        if not words:
            continue
        port_exception = words[0] == "set_false_path" and "-from [get_ports" in line and "-to" not in words
        if words[0] not in ENVIRONMENT and not port_exception:
            continue
        if words[0] == "set_timing_derate" and "get_lib_cells" in line and not cell_derates:
            continue
        lines.append(line.split(";#")[0].rstrip())
    return "\n".join(lines) + "\n"


def clocks_of(text):
    return [(match.group(1), match.group(2)) for match in re.finditer(r"create_clock -name (\S+) .*\[get_ports (\S+)\]", text)]


def case_ports(text):
    return {match.group(1) for match in re.finditer(r"set_case_analysis \S+ \[get_ports (\S+)\]", text)}


def unread_inputs(config):
    names = set()
    for allowed in tomllib.load(open(config, "rb")).get("allow", []):
        if allowed.get("what") == "unread_input":
            names.update(allowed["names"])
    return names


def tcl_word(text):
    return "{" + text + "}"


def run_timer(name, work, settings, script, timer):
    """Run one timer session and return its figures and warnings"""
    setup = os.path.join(work, f"{name}.tcl")
    out = os.path.join(work, f"{name}.txt")
    log = os.path.join(work, f"{name}.log")
    with open(setup, "w") as file:
        for key, value in settings.items():
            file.write(f"set {key} {tcl_word(value)}\n")
        file.write(f"set out {tcl_word(out)}\n")
        file.write(f"source {tcl_word(os.path.abspath(script))}\n")
    if os.path.exists(out):
        os.remove(out)
    print(f"timing_view: timing the {name} in the timer, log in {log}")
    with open(log, "w") as file:
        status = subprocess.run(timer + [setup], stdout=file, stderr=subprocess.STDOUT).returncode
    output = [line.rstrip() for line in open(log)]
    errors = [line for line in output if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(out):
        for line in errors[:5]:
            print(f"timing_view: {line}")
        raise RuntimeError(f"the {name} session failed (exit {status}), see {log}")
    return read_figures(out), [line for line in output if line.startswith("Warning")]


def read_figures(out):
    figures = {"port": {}, "view": {}, "input": {}, "output": {}}
    for line in open(out):
        words = line.split()
        if words[0] in ("port",):
            figures["port"][words[1]] = words[2]
        elif words[0] == "view":
            figures["view"][words[1]] = (words[2], words[3:])
        elif words[0] in ("input", "output") and len(words) == 5:
            figures[words[0]][(words[1], words[2])] = (words[3], words[4])
        else:
            raise RuntimeError(f"unparsed line in {out}: {line.strip()}")
    return figures


def gap(view, flat, later_is_worse):
    """How far the view lies from the netlist, positive where the view is the more pessimistic"""
    difference = float(view) - float(flat)
    return difference if later_is_worse else -difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view of the block")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and macros at the view's corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints of the block")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the unread inputs")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--pessimism", type=float, required=True, help="ps by which the view may be the more pessimistic")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist-figures", help="figures of an earlier netlist session of the same layout, to reuse")
    arguments = parser.parse_args()
    name = f"timing_view {arguments.corner}"
    misses = []

    # Read the view's name, the ports of the netlist and the constraints
    for path in (arguments.view, arguments.netlist, arguments.spef, arguments.sdc, arguments.config):
        if not os.path.isfile(path):
            print(f"{name}: FAIL, {path} is missing")
            return 1
    head = open(arguments.view).read(4096)
    library = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", head, re.M)
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", open(arguments.view).read())
    if not library or not cell:
        print(f"{name}: FAIL, no library or cell found in {arguments.view}")
        return 1
    ports, buses = netlist_ports(arguments.netlist)
    sdc_text = open(arguments.sdc).read()
    clocks = clocks_of(sdc_text)
    clock_ports = {port for _, port in clocks}
    held = case_ports(sdc_text)
    unread = unread_inputs(arguments.config)
    print(f"{name}: {arguments.view} holds cell {cell.group(1)} of library {library.group(1)}; "
          f"the netlist has {len(ports)} port bits, the constraints {len(clocks)} clocks")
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

    # Time the view in the wrapper with the derates that the chip applies to it, which leave out those of the SRAMs
    # inside the block
    inputs = " ".join(port for port, direction in ports.items() if direction == "input" and port not in clock_ports)
    outputs = " ".join(port for port, direction in ports.items() if direction == "output")
    view_constraints = os.path.join(arguments.work, "view.sdc")
    flat_constraints = os.path.join(arguments.work, "netlist.sdc")
    open(view_constraints, "w").write(environment(arguments.sdc, cell_derates=False))
    open(flat_constraints, "w").write(environment(arguments.sdc, cell_derates=True))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
    timer = arguments.timer.split()
    view_settings = {
        "libraries": os.path.abspath(arguments.view), "netlist": wrapper, "top": "view_wrapper", "spef": "",
        "constraints": view_constraints, "view_cell": f"{library.group(1)}/{cell.group(1)}",
        "clock_inputs": " ".join(f"{clock} {tcl_word(inputs)}" for clock, _ in clocks),
        "clock_outputs": " ".join(f"{clock} {tcl_word(outputs)}" for clock, _ in clocks),
    }
    try:
        view, warnings = run_timer("view", arguments.work, view_settings, script, timer)
    except RuntimeError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    # Time the final netlist with its parasitics, at each port against the clocks of its arcs in the view
    timed = {clock: {"input": [], "output": []} for clock, _ in clocks}
    for pin, (direction, arcs) in view["view"].items():
        for arc in arcs:
            clock, role = arc.split(":")
            kind = "output" if role == "Reg_Clk_to_Q" else "input"
            if clock in timed and role in ("setup", "hold", "Reg_Clk_to_Q") and pin not in timed[clock][kind]:
                timed[clock][kind].append(pin)
    netlist_settings = {
        "libraries": " ".join(os.path.abspath(path) for path in arguments.lib),
        "netlist": os.path.abspath(arguments.netlist), "top": cell.group(1), "spef": os.path.abspath(arguments.spef),
        "constraints": flat_constraints,
        "clock_inputs": " ".join(f"{clock} {tcl_word(' '.join(lists['input']))}" for clock, lists in timed.items()),
        "clock_outputs": " ".join(f"{clock} {tcl_word(' '.join(lists['output']))}" for clock, lists in timed.items()),
    }
    try:
        if arguments.netlist_figures:
            print(f"timing_view: taking the netlist's figures from {arguments.netlist_figures}")
            flat = read_figures(arguments.netlist_figures)
        else:
            flat, _ = run_timer("netlist", arguments.work, netlist_settings, script, timer)
    except (RuntimeError, OSError, IndexError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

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

    # Every data input needs setup against a clock and every output a clock-to-output arc, but for ports that
    # are unread or held by case analysis
    clock_names = {clock for clock, _ in clocks}
    counts = {"setup": 0, "output": 0}
    for port, direction in ports.items():
        arcs = view_pins.get(port, (None, []))[1]
        related = {arc.split(":")[0] for arc in arcs}
        if related - clock_names:
            misses.append(f"port {port} has arcs against {', '.join(sorted(related - clock_names))}")
        if port in clock_ports:
            continue
        if direction == "input" and (port in unread or port in held):
            if arcs:
                misses.append(f"port {port} is unread or held, yet has arcs {' '.join(arcs)}")
            continue
        wanted = "setup" if direction == "input" else "Reg_Clk_to_Q"
        if not any(arc.endswith(f":{wanted}") for arc in arcs):
            misses.append(f"{direction} {port} has no {wanted} arc")
        else:
            counts["setup" if direction == "input" else "output"] += 1
    print(f"{name}: {counts['setup']} inputs with setup arcs and {counts['output']} outputs with clock-to-output arcs")

    # Compare the view's figures with the final netlist's, clock by clock. The view may be more pessimistic by a
    # few picoseconds, because it takes one arc for a port whose paths reach registers of different latencies.
    compared = 0
    pessimistic = []
    largest = (0.0, "")
    for kind in ("input", "output"):
        for key, flat_figures in flat[kind].items():
            view_figures = view[kind].get(key)
            if view_figures is None:
                misses.append(f"{kind} {key[0]} against {key[1]} was not timed in the view")
                continue
            labels = ("setup", "hold") if kind == "input" else ("latest output", "earliest output")
            directions = (True, True) if kind == "input" else (True, False)
            for label, later_is_worse, view_value, flat_value in zip(labels, directions, view_figures, flat_figures):
                text = f"{label} of {key[0]} against {key[1]}: {view_value} ps in the view, {flat_value} ps in the netlist"
                if view_value == "none" or flat_value == "none":
                    if view_value != flat_value:
                        misses.append(text)
                    continue
                difference = gap(view_value, flat_value, later_is_worse)
                if -arguments.tolerance <= difference <= arguments.tolerance:
                    compared += 1
                    if abs(difference) >= largest[0]:
                        largest = (abs(difference), text)
                elif 0 < difference <= arguments.pessimism:
                    pessimistic.append(text)
                else:
                    misses.append(text)
    print(f"{name}: {compared} figures agree within {arguments.tolerance:g} ps; the largest gap is {largest[0]:.2f} ps "
          f"({largest[1]})")
    print(f"{name}: {len(pessimistic)} figures are more pessimistic in the view by at most {arguments.pessimism:g} ps")
    for text in pessimistic[:10]:
        print(f"{name}:   {text}")

    for miss in misses[:20]:
        print(f"{name}: {miss}")
    if misses:
        print(f"{name}: FAIL, {len(misses)} misses")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
