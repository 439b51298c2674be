#!/usr/bin/env python3
"""Clock gating share of a netlist"""

import argparse
import collections
import fnmatch
import sys

from netlist import Design, Liberty, Netlist, ViewError, lef_classes, physical_cells
from spares import read_used_spares, tied_value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--least", type=float, required=True, help="least share of flops behind a gate, 0 to 1")
    parser.add_argument("--spares", required=True, help="name pattern of the spare cells, such as spare_*")
    parser.add_argument("--edits", default="", help="edit list of the netlist's metal revision, whose spare flops are "
                                                    "design flops")
    arguments = parser.parse_args()

    # Read the views
    print(f"clock_gating: reading {len(arguments.lib)} Liberty and {len(arguments.lef)} LEF files")
    liberty = Liberty(arguments.lib)
    physical = physical_cells(lef_classes(arguments.lef))
    print(f"clock_gating: reading {arguments.netlist}")
    design = Design(Netlist(arguments.netlist), liberty, physical)

    # Trace every clock pin of every flop and latch back to a gate or a port. An unused spare flop's clock pin is
    # tied, and the flop counts as one that no gate clocks. A spare flop that the metal revision uses is a design flop,
    # listed on its own.
    edits = read_used_spares(arguments.edits, arguments.spares)
    used = edits.used if edits else set()
    flops = 0
    gated = 0
    gates = set()
    ungated = collections.Counter()
    spares = 0
    revision_flops = []
    faults = []
    for instance, (cell_name, _) in design.netlist.instances.items():
        if cell_name in physical:
            continue
        cell = liberty.cell(cell_name)
        if not cell.storage or cell.is_gate:
            continue
        flops += 1
        clock_pins = cell.clock_pins()
        if not clock_pins:
            raise ViewError(f"{cell_name} has no clock pin in its Liberty view")
        spare = fnmatch.fnmatchcase(instance, arguments.spares)
        tied = all(tied_value(design, design.netlist.net(instance, pin)) is not None for pin in clock_pins)
        if spare and instance not in used:
            if not tied:
                faults.append(f"the spare flop {instance} has a clock, but no edit uses it")
            spares += 1
            continue
        if spare and tied:
            faults.append(f"{edits.path} uses the spare flop {instance}, whose clock pin is still tied")
            continue
        behind_gate = True
        origins = []
        for pin in clock_pins:
            net = design.netlist.net(instance, pin)
            if net is None:
                raise ViewError(f"the clock pin {pin} of {instance} is not connected")
            source, _, _ = design.trace_back(net)
            if source is None:
                raise ViewError(f"the clock of {instance} has no driver")
            source_instance, source_pin = source
            source_cell = None if source_instance == "port" else design.cell(source_instance)
            if source_cell is not None and source_cell.is_gate and source_pin == source_cell.gate_pins.get("clock_gate_out_pin"):
                gates.add(source_instance)
                origins.append(f"behind {source_instance}")
            else:
                behind_gate = False
                origin = source_pin if source_instance == "port" else f"{source_cell.name}.{source_pin}"
                origins.append(f"clocked from {origin} on {net}")
                if not spare:
                    ungated[(instance.split(".")[0], origin)] += 1
        gated += int(behind_gate)
        if spare:
            revision_flops.append((instance, behind_gate, ", ".join(origins)))

    if flops == 0:
        print("clock_gating: FAIL, the netlist holds no flops")
        return 1

    # Report the ungated groups and the share
    for (group, origin), count in ungated.most_common(12):
        print(f"clock_gating: {count:6d} ungated flops in {group}, clocked from {origin}")
    if len(ungated) > 12:
        print(f"clock_gating: {sum(ungated.values()) - sum(count for _, count in ungated.most_common(12))} more in "
              f"{len(ungated) - 12} other groups")
    share = gated / flops
    verdict = "PASS" if share >= arguments.least and not faults else "FAIL"
    print(f"clock_gating: {spares} unused spare flops with their clock pins tied count as ungated")
    for instance, behind_gate, origin in revision_flops:
        print(f"clock_gating: metal-revision flop {instance}, {'gated' if behind_gate else 'not gated'}, {origin}")
    if edits:
        states = collections.defaultdict(list)
        for instance, behind_gate, _ in revision_flops:
            states["gated" if behind_gate else "not gated"].append(instance)
        count = len(revision_flops)
        detail = "; ".join(f"{state} ({', '.join(names)})" for state, names in sorted(states.items()))
        print(f"clock_gating: {count} metal-revision flop{'' if count == 1 else 's'}"
              + (f", {detail}" if detail else ""))
    if spares:
        print(f"clock_gating: without the unused spares {100 * gated / (flops - spares):.2f}% of {flops - spares} "
              "design flops are gated")
    print(f"clock_gating: {gated} of {flops} flops and latches sit behind {len(gates)} clock gates")
    print(f"FIGURE clock_gating_pct {100 * share:.2f}")
    print(f"clock_gating: {verdict}, {100 * share:.2f}% gated against a floor of {100 * arguments.least:.0f}%"
          + "".join(f"; {fault}" for fault in faults))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"clock_gating: FAIL, {error}")
        sys.exit(1)
