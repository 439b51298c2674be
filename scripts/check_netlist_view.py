#!/usr/bin/env python3
"""Netlist check against the final DEF: instances, nets and ports"""

import argparse
import fnmatch
import re
import sys

from check_layout import read_settings, tcl_list
from netlist import Netlist, ViewError


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_layout(path):
    """Components with their masters, signal pins with their directions, and the pins on each signal net"""
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = None
    taking = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;", stripped)
            if match:
                section = match.group(1)
                continue
            if section and stripped == f"END {section}":
                section = None
                continue
            if section in (None, "SPECIALNETS"):
                continue

            # Keep each statement up to its first option, which is all that names pins; keep pins whole
            if stripped.startswith("- "):
                if statement is not None:
                    raise Unparsed(f"{path}:{number}: the statement before this line has no end")
                statement, taking = [], True
            elif statement is None:
                raise Unparsed(f"{path}:{number}: {stripped}")
            if taking:
                part = stripped
                if section != "PINS" and (stripped.startswith(("+", "NEW")) or " + " in stripped):
                    part = "" if stripped.startswith(("+", "NEW")) else stripped.split(" + ")[0]
                    taking = False
                statement.append(part)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement).rstrip(";").strip()
            statement, taking = None, False

            words = text.split()
            name = unescape(words[1])
            if section == "COMPONENTS":
                components[name] = words[2]
            elif section == "PINS":
                if "+ SPECIAL" not in text:
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    pins[name] = direction.group(1).lower() if direction else None
            else:
                nets[name] = {(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)}
    if statement is not None or not components or not nets:
        raise Unparsed(f"{path}: the components or nets are missing or end early")
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    misses = []

    # Read both views
    try:
        print(f"netlist_view: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        print(f"netlist_view: reading {arguments.def_file}")
        components, pins, nets = read_layout(arguments.def_file)
        physical = tcl_list(read_settings(arguments.settings)["physical_cells"])
    except (Unparsed, ViewError, OSError, KeyError, IndexError) as error:
        print(f"netlist_view: FAIL, {error}")
        return 1

    # Ports
    ports = {bit: direction for direction in ("input", "output", "inout") for bit in netlist.port_bits(direction)}
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"pin {name} of the layout is not a port of the netlist")
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"port {name} of the netlist is not a pin of the layout")
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != pins[name]:
            misses.append(f"port {name} is {ports[name]} in the netlist, {pins[name]} in the layout")
    print(f"netlist_view: {len(ports)} ports in the netlist, {len(pins)} signal pins in the layout")

    # Instances and their cells, leaving out the layout's fill and taps
    logical = {name: master for name, master in components.items()
               if not any(fnmatch.fnmatchcase(master, pattern) for pattern in physical)}
    instances = {name: cell for name, (cell, _) in netlist.instances.items()}
    for name in sorted(set(logical) - set(instances))[:10]:
        misses.append(f"instance {name} ({logical[name]}) of the layout is missing from the netlist")
    for name in sorted(set(instances) - set(logical))[:10]:
        misses.append(f"instance {name} ({instances[name]}) of the netlist is not in the layout")
    missing = len(set(logical) ^ set(instances))
    if missing > 10:
        misses.append(f"{missing} instances in all differ")
    wrong_cell = [name for name in set(logical) & set(instances) if logical[name] != instances[name]]
    for name in sorted(wrong_cell)[:10]:
        misses.append(f"instance {name} is {instances[name]} in the netlist, {logical[name]} in the layout")
    print(f"netlist_view: {len(instances)} instances in the netlist, {len(logical)} in the layout "
          f"besides {len(components) - len(logical)} fill and tap cells; {len(wrong_cell)} with another cell")

    # Nets, each with the same instance pins and ports
    netlist_nets = {}
    for (instance, pin), net in netlist.connections.items():
        netlist_nets.setdefault(net, set()).add((instance, pin))
    for port in ports:
        netlist_nets.setdefault(netlist.find(port), set()).add(("PIN", port))
    for name in sorted(set(nets) - set(netlist_nets))[:10]:
        misses.append(f"net {name} of the layout is not in the netlist")
    for name in sorted(set(netlist_nets) - set(nets))[:10]:
        misses.append(f"net {name} of the netlist is not in the layout")
    differing = [name for name in set(nets) & set(netlist_nets) if nets[name] != netlist_nets[name]]
    for name in sorted(differing)[:10]:
        only_layout = sorted(nets[name] - netlist_nets[name])[:3]
        only_netlist = sorted(netlist_nets[name] - nets[name])[:3]
        misses.append(f"net {name} differs: layout alone has {only_layout}, netlist alone has {only_netlist}")
    print(f"netlist_view: {len(netlist_nets)} nets in the netlist, {len(nets)} in the layout, "
          f"{len(differing)} with other pins")

    for miss in misses[:20]:
        print(f"netlist_view: {miss}")
    if misses:
        print(f"netlist_view: FAIL, {len(misses)} misses")
        return 1
    print("netlist_view: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
