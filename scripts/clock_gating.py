#!/usr/bin/env python3
"""Clock gating share of a netlist"""

import argparse
import collections
import fnmatch
import sys

from netlist import Design, Liberty, Netlist, ViewError, lef_classes, physical_cells
from spares import tied_value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--least", type=float, required=True, help="least share of flops behind a gate, 0 to 1")
    parser.add_argument("--spares", required=True, help="name pattern of the spare cells, such as spare_*")
    arguments = parser.parse_args()

    # Read the views
    print(f"clock_gating: reading {len(arguments.lib)} Liberty and {len(arguments.lef)} LEF files")
    liberty = Liberty(arguments.lib)
    physical = physical_cells(lef_classes(arguments.lef))
    print(f"clock_gating: reading {arguments.netlist}")
    design = Design(Netlist(arguments.netlist), liberty, physical)

    # Trace every clock pin of every flop and latch back to a gate or a port. A spare flop's clock pin is tied, and
    # the flop counts as one that no gate clocks.
    flops = 0
    gated = 0
    gates = set()
    ungated = collections.Counter()
    spares = 0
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
        if fnmatch.fnmatchcase(instance, arguments.spares) and \
                all(tied_value(design, design.netlist.net(instance, pin)) is not None for pin in clock_pins):
            spares += 1
            continue
        behind_gate = True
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
            else:
                behind_gate = False
                origin = source_pin if source_instance == "port" else f"{source_cell.name}.{source_pin}"
                ungated[(instance.split(".")[0], origin)] += 1
        gated += int(behind_gate)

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
    verdict = "PASS" if share >= arguments.least else "FAIL"
    print(f"clock_gating: {spares} spare flops with their clock pins tied count as ungated")
    if spares:
        print(f"clock_gating: without them {100 * gated / (flops - spares):.2f}% of {flops - spares} design flops "
              "are gated")
    print(f"clock_gating: {gated} of {flops} flops and latches sit behind {len(gates)} clock gates")
    print(f"FIGURE clock_gating_pct {100 * share:.2f}")
    print(f"clock_gating: {verdict}, {100 * share:.2f}% gated against a floor of {100 * arguments.least:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"clock_gating: FAIL, {error}")
        sys.exit(1)
