#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a netlist"""

import argparse
import fnmatch
import itertools
import os
import shlex
import subprocess
import sys

from cell_models import write_models
from netlist import Design, Function, Liberty, Netlist, ViewError, lef_classes, physical_cells
from spares import read_used_spares, tied_value


def output_inversions(cell, storage):
    """The output pins that follow a storage group's state, and whether each inverts it"""
    state = storage["variables"][0]
    complement = storage["variables"][1] if len(storage["variables"]) > 1 else None
    outputs = {}
    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if function is None:
            continue
        low = function.evaluate({state: 0, complement: 1})
        high = function.evaluate({state: 1, complement: 0})
        if low != high:
            outputs[pin] = high == 0
    return outputs


def scan_pins(cell):
    """For a scan flop: (scan enable, scan input, {output pin: inverts the scan input}), else None"""
    if len(cell.storage) != 1 or cell.storage[0]["kind"] != "ff":
        return None
    storage = cell.storage[0]
    next_state = Function(storage["data"])
    clocks = set(cell.clock_pins())
    data_pins = sorted(next_state.names() - clocks)

    # The scan enable is the pin that, when high, leaves the next state to the scan input alone
    for enable, scan_in in itertools.permutations(data_pins, 2):
        others = [pin for pin in data_pins if pin not in (enable, scan_in)]
        if not others:
            continue
        states = {}
        for bit in (0, 1):
            states[bit] = {next_state.evaluate({**dict(zip(others, values)), enable: 1, scan_in: bit})
                           for values in itertools.product((0, 1), repeat=len(others))}
        if len(states[0]) == 1 and len(states[1]) == 1 and states[0] != states[1]:
            stage_inverts = states[1] == {0}
            outputs = {pin: inverts ^ stage_inverts for pin, inverts in output_inversions(cell, storage).items()}
            return enable, scan_in, outputs
    return None


def latch_pins(cell):
    """For a latch with one data pin: (data pin, {output pin: inverts the data}), else None"""
    if len(cell.storage) != 1 or cell.storage[0]["kind"] != "latch":
        return None
    storage = cell.storage[0]
    data = Function(storage["data"])
    if len(data.names()) != 1:
        return None
    data_pin = next(iter(data.names()))
    data_inverts = data.evaluate({data_pin: 1}) == 0
    return data_pin, {pin: inverts ^ data_inverts for pin, inverts in output_inversions(cell, storage).items()}


class ChainTracer:
    def __init__(self, design, scan_outputs):
        self.design = design
        self.scan_outputs = set(scan_outputs)
        self.scan_cells = {}
        self.latch_cells = {}
        for cell_name, _ in design.netlist.instances.values():
            if cell_name in self.scan_cells or cell_name in design.physical:
                continue
            cell = design.liberty.cell(cell_name)
            self.scan_cells[cell_name] = scan_pins(cell)
            self.latch_cells[cell_name] = latch_pins(cell)

    def next_stage(self, starts):
        """The scan flops or scan outputs that nets reach through buffers, inverters and latches"""
        design = self.design
        found = []
        pending = [(net, inversions, ()) for net, inversions in starts]
        visited = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in design.readers.get(net, []):
                if instance == "port":
                    if pin in self.scan_outputs:
                        found.append((("port", pin), inversions, latches))
                    continue
                cell_name = design.netlist.instances[instance][0]
                scan = self.scan_cells.get(cell_name)
                if scan and pin == scan[1]:
                    found.append(((instance, cell_name), inversions, latches))
                    continue
                latch = self.latch_cells.get(cell_name)
                if latch and pin == latch[0]:
                    for output, inverts in latch[1].items():
                        pending.append((design.netlist.net(instance, output), inversions + int(inverts),
                                        latches + (instance,)))
                    continue
                follower = design.cell(instance).follower()
                if follower and pin == follower[0]:
                    pending.append((design.netlist.net(instance, follower[1]), inversions + int(follower[2]), latches))
        return found

    def trace(self, scan_in, scan_out):
        design = self.design
        starts = [(design.netlist.find(scan_in), 0)]
        flops = []
        latches = []
        seen = set()
        while True:
            reached = self.next_stage(starts)
            if len(reached) != 1:
                where = flops[-1] if flops else scan_in
                ends = [detail if instance == "port" else instance for (instance, detail), _, _ in reached[:4]]
                raise ViewError(f"the chain from {scan_in} reaches {len(reached)} scan inputs after {where}"
                                f"{': ' + ', '.join(ends) if ends else ''}")
            (instance, detail), inversions, passed = reached[0]
            latches += list(passed)
            if instance == "port":
                if detail != scan_out:
                    raise ViewError(f"the chain from {scan_in} ends at {detail}, not {scan_out}")
                return flops, inversions % 2, latches
            if instance in seen:
                raise ViewError(f"the chain from {scan_in} loops at {instance}")
            seen.add(instance)
            flops.append(instance)
            starts = [(design.netlist.net(instance, pin), inversions + int(inverts))
                      for pin, inverts in self.scan_cells[detail][2].items()
                      if design.netlist.net(instance, pin) is not None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--balance", type=float, required=True, help="largest spread of chain lengths, 0 to 1")
    parser.add_argument("--work", required=True, help="folder for the chain table, cell models and log")
    parser.add_argument("--simulate", required=True, help="simulator command, followed by a file list and plusargs")
    parser.add_argument("--spares", required=True, help="name pattern of the spare cells, such as spare_*")
    parser.add_argument("--edits", default="", help="edit list of the netlist's metal revision, whose spare flops are "
                                                    "functional flops")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Read the views
    print(f"scan: reading {len(arguments.lib)} Liberty and {len(arguments.lef)} LEF files")
    liberty = Liberty(arguments.lib)
    classes = lef_classes(arguments.lef)
    print(f"scan: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, liberty, physical_cells(classes))

    # Trace each chain from its scan input to its scan output
    tracer = ChainTracer(design, [f"scan_out[{chain}]" for chain in range(arguments.chains)])
    chains = []
    stitched = set()
    for chain in range(arguments.chains):
        flops, inverts, latches = tracer.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        chains.append((len(flops), inverts))
        stitched.update(flops)
        extra = f", through {len(latches)} lockup latch{'es' if len(latches) > 1 else ''}" if latches else ""
        print(f"scan: chain {chain:2d} traced through {len(flops)} flops, "
              f"{'inverting' if inverts else 'not inverting'}{extra}")

    # Every scan flop must sit on one chain, but for the unused spare flops, whose SI, SE and CLK are tied low, and the
    # spare flops that the metal revision uses as functional flops, whose SI and SE stay tied low
    edits = read_used_spares(arguments.edits, arguments.spares)
    used = edits.used if edits else set()
    on_chains = sum(length for length, _ in chains)
    scan_flops = 0
    spares = 0
    off_chains = []
    functional = []
    faults = []
    for instance, (cell_name, _) in netlist.instances.items():
        scan = tracer.scan_cells.get(cell_name)
        if not scan:
            continue
        clocks = design.liberty.cell(cell_name).clock_pins()
        spare = fnmatch.fnmatchcase(instance, arguments.spares)
        if spare and instance in used:
            scan_tied = all(tied_value(design, netlist.net(instance, pin)) == 0 for pin in scan[:2])
            clock_tied = all(tied_value(design, netlist.net(instance, pin)) is not None for pin in clocks)
            if not scan_tied or instance in stitched:
                faults.append(f"the metal-revision flop {instance} is not held off the chains, its {scan[0]} and "
                              f"{scan[1]} must stay tied low")
            elif clock_tied:
                faults.append(f"{edits.path} uses the spare flop {instance}, whose clock pin is still tied")
            else:
                clock = ", ".join(str(netlist.net(instance, pin)) for pin in clocks)
                functional.append(f"{instance} ({scan[0]} and {scan[1]} tied low, so it never shifts, clocked from "
                                  f"{clock})")
            continue
        if spare and all(tied_value(design, netlist.net(instance, pin)) == 0 for pin in list(scan[:2]) + clocks):
            spares += 1
            continue
        scan_flops += 1
        if instance not in stitched:
            off_chains.append(instance)
    print(f"scan: {on_chains} of {scan_flops} scan flops lie on the chains")
    print(f"scan: {spares} unused spare flops lie off the chains, as spare cells with SI, SE and CLK tied low")
    if edits:
        count = len(functional)
        print(f"scan: {count} metal-revision flop{' lies' if count == 1 else 's lie'} off the chains as "
              f"{'a functional flop' if count == 1 else 'functional flops'}"
              + (f": {', '.join(functional)}" if functional else ""))

    # Balance
    lengths = [length for length, _ in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"FIGURE scan_spread_pct {100 * spread:.2f}")
    print(f"scan: chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% against "
          f"{100 * arguments.balance:.0f}%")
    if spread > arguments.balance:
        faults.append(f"chain spread {100 * spread:.2f}% over {100 * arguments.balance:.0f}%")
    if on_chains != scan_flops or off_chains:
        missing = len(off_chains) or scan_flops - on_chains
        example = f", such as {off_chains[0]}" if off_chains else ""
        faults.append(f"{missing} scan flops on no chain{example}")

    # Write the chain table, the cell models and the file list
    table = os.path.join(arguments.work, "chains.hex")
    with open(table, "w") as output:
        for length, inverts in chains:
            output.write(f"{length:08x}\n{inverts:08x}\n")
    models = os.path.join(arguments.work, "cells.v")
    count = write_models(liberty, classes, {cell for cell, _ in netlist.instances.values()}, models)
    print(f"scan: {count} cell models written from Liberty")
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as output:
        for path in [models] + arguments.models + [arguments.netlist, arguments.bench]:
            output.write(os.path.abspath(path) + "\n")

    # Simulate the shift
    command = shlex.split(arguments.simulate) + [file_list, f"+chain_table={os.path.abspath(table)}"]
    log_path = os.path.join(arguments.work, "shift.log")
    print(f"scan: simulating, log in {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "SCAN")):
                print(line.rstrip())
        status = process.wait()
    verdict_seen = any(line.strip() == "SCAN PASS" for line in open(log_path))
    if status != 0 or not verdict_seen:
        faults.append(f"the shift simulation failed with exit {status}, see {log_path}")

    if faults:
        print(f"scan: FAIL, {'; '.join(faults)}")
        return 1
    print(f"scan: PASS, {len(chains)} chains shift as traced, spread {100 * spread:.2f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"scan: FAIL, {error}")
        sys.exit(1)
