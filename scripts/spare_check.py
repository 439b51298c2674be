#!/usr/bin/env python3
"""Spare groups and revision bits of a placed or final DEF"""

import argparse
import collections
import sys

from netlist import ViewError
from spares import FIRM_STATUS, DefView, SpareRules, group_faults, read_lef, spare_groups

# INFO[15:8] holds the revision, and the read port registers each bit of INFO in the acknowledge data
REVISION_BITS = 8
REVISION_FIELD_LOW = 8
READ_REGISTER = "u_cfg_regs.acknowledge_rdata[{}]"
READ_DEPTH = 12


class Findings:
    def __init__(self):
        self.count = 0
        self.rules = collections.Counter()

    def miss(self, rule, detail):
        print(f"spares: {rule:<10} MISS {detail}")
        self.count += 1
        self.rules[rule] += 1

    def ok(self, rule, detail):
        if not self.rules[rule]:
            print(f"spares: {rule:<10} ok   {detail}")

    def note(self, rule, detail):
        print(f"spares: {rule:<10} info {detail}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def read_synthesized_cells(path):
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                return int(words[1])
    raise ViewError(f"{path} has no cells line")


def pin_name(instance, pin):
    return f"the port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def other_pins(view, net, instance, pin):
    return [connection for connection in view.nets.get(net, []) if connection != (instance, pin)]


def check_groups(findings, view, rules, masters):
    groups, stray = spare_groups(view, rules)
    for name in sorted(stray):
        findings.miss("groups", f"{name} carries the prefix {rules.prefix} but is no cell of a spare group")
    for master in set(rules.masters.values()):
        if master not in masters:
            findings.miss("groups", f"the master {master} of the spare mix is in no LEF file given")
    if not groups:
        findings.miss("groups", f"the layout holds no spare group {rules.prefix}NN_")
        return groups, set()

    # Each group must hold each role once with its master, and the numbers must run from 00 without a gap
    complete = set()
    for number in sorted(groups):
        faults = group_faults(rules, number, groups[number])
        for fault in faults:
            findings.miss("groups", fault)
        if not faults:
            complete.add(number)
    numbers = sorted(int(number) for number in groups)
    width = len(min(groups, key=len))
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    for gap in gaps:
        findings.miss("groups", f"group {rules.prefix}{gap:0{width}d}_ is missing below {rules.prefix}{max(groups)}_")
    findings.ok("groups", f"{len(groups)} groups, each of the {len(rules.mix)} cells of the mix and its two tie cells")
    return groups, complete


def check_share(findings, groups, rules, synthesized, least):
    masters = collections.Counter()
    for cells in groups.values():
        for role, component in cells.items():
            if role in rules.ties or component.master != rules.masters[role]:
                continue
            masters[component.master] += 1
    spares = sum(masters.values())
    share = spares / synthesized
    detail = f"{spares} spare cells are {100 * share:.2f}% of {synthesized} synthesized cells, at least " \
             f"{100 * least:.0f}%"
    if share < least:
        findings.miss("share", detail)
    findings.ok("share", detail)
    return masters, share


def check_wiring(findings, view, rules, masters, groups):
    """Every input of a spare cell on its group's tie-low net, which nothing else drives or reads, and every output
    open"""
    low_nets = {rules.low_net(number): number for number in groups}
    dangling = 0
    for number in sorted(groups):
        cells = groups[number]
        low = rules.low_net(number)
        members = {component.name for role, component in cells.items() if role != "tie_high"}

        # The group's tie-low cell alone drives the group's net, which reaches no port and no other cell
        tie = cells.get("tie_low")
        if low not in view.nets:
            findings.miss("wiring", f"the layout has no net {low}")
        else:
            for instance, pin in view.nets[low]:
                if instance == "PIN":
                    findings.miss("wiring", f"{low} reaches the port {pin}")
                elif instance not in members:
                    findings.miss("wiring", f"{low} reaches {instance}/{pin}, which is no cell of its group")
            if low in view.supply:
                findings.miss("wiring", f"{low} is a supply net")
        if tie is not None and tie.master in masters:
            for pin in masters[tie.master].outputs:
                net = view.net_of.get((tie.name, pin))
                if net != low:
                    findings.miss("wiring", f"{tie.name}/{pin} drives {net or 'no net'}, not {low}")

        for role, component in sorted(cells.items()):
            if role in rules.ties:
                continue
            master = masters.get(component.master)
            if master is None:
                continue

            # Inputs, the flops' and the clock gate's clock pins included
            for pin in master.inputs:
                net = view.net_of.get((component.name, pin))
                reason = ""
                if master.uses[pin] == "CLOCK":
                    reason = ", so the cell is a clock tree sink"
                elif pin in ("SI", "SE") and master.is_register:
                    reason = ", so the flop can land on a scan chain"
                if net is None:
                    findings.miss("wiring", f"{component.name}/{pin} is floating")
                elif net in view.supply:
                    findings.miss("wiring", f"{component.name}/{pin} is on the supply net {net}")
                elif net in low_nets and net != low:
                    findings.miss("wiring", f"{component.name}/{pin} is on {net} of group {rules.prefix}"
                                            f"{low_nets[net]}_, not {low}{reason}")
                elif net != low:
                    findings.miss("wiring", f"{component.name}/{pin} is on the design net {net}, not {low}{reason}")

            # Outputs stay open, where a net that reaches nothing else counts as open
            for pin in master.outputs:
                net = view.net_of.get((component.name, pin))
                if net is None:
                    continue
                others = other_pins(view, net, component.name, pin)
                if others:
                    instance, other = others[0]
                    findings.miss("outputs", f"{component.name}/{pin} drives {net}, which reaches "
                                             f"{plural(len(others), 'pin')} such as {pin_name(instance, other)}")
                else:
                    dangling += 1

        # The tie-high output stays open too
        high = cells.get("tie_high")
        if high is not None and high.master in masters:
            for pin in masters[high.master].outputs:
                net = view.net_of.get((high.name, pin))
                if net is not None and other_pins(view, net, high.name, pin):
                    findings.miss("outputs", f"{high.name}/{pin} drives {net}, which reaches other pins")
                elif net is not None:
                    dangling += 1

    findings.ok("wiring", f"every input of the spare cells, the flops' CLK, SI and SE and the clock gates' CLK, ENA "
                          f"and SE included, on its group's {rules.prefix}NN_low, driven by its tie-low cell alone")
    findings.ok("outputs", "every spare output and tie-high output open"
                + (f", {dangling} of them on a net that reaches nothing" if dangling else ""))


def check_placement(findings, view, rules, masters, groups):
    for number in sorted(groups):
        cells = groups[number]
        boxes = []
        for role, component in cells.items():
            if component.master not in masters:
                continue
            box = view.box(component, masters)
            if box is None:
                findings.miss("placement", f"{component.name} is not placed")
                continue
            if component.status != FIRM_STATUS:
                findings.miss("placement", f"{component.name} is {component.status}, not {FIRM_STATUS}")
            if not any(left <= box[0] and box[2] <= right for left, right in view.row_at(box[1])):
                findings.miss("placement", f"{component.name} at ({view.micron(box[0]):.3f}, "
                                           f"{view.micron(box[1]):.3f}) um stands in no core row")
            boxes.append((box, component.name))
        if len(boxes) < 2:
            continue

        # One row, each cell touching the next
        rows = {box[1] for box, _ in boxes}
        if len(rows) > 1:
            findings.miss("placement", f"group {rules.prefix}{number}_ spreads over {len(rows)} rows")
            continue
        boxes.sort()
        for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
            gap = view.micron(right[0] - left[2])
            if gap < 0:
                findings.miss("placement", f"{left_name} and {right_name} overlap by {-gap:.3f} um")
            elif gap > 0:
                findings.miss("placement", f"{left_name} and {right_name} are {gap:.3f} um apart, not side by side")
    findings.ok("placement", "every spare cell fixed in a core row, each group side by side in one row")


def reaches_register(view, masters, net, register):
    """The number of cells between a net and the named register, through logic only, or None"""
    frontier = {net}
    seen = set(frontier)
    for depth in range(READ_DEPTH):
        following = set()
        for current in frontier:
            for instance, pin in view.nets.get(current, []):
                if instance == "PIN":
                    continue
                component = view.components.get(instance)
                master = masters.get(component.master) if component else None
                if master is None or pin not in master.inputs:
                    continue
                if master.is_register or master.is_macro:
                    if instance.startswith(register):
                        return depth
                    continue
                for output in master.outputs:
                    target = view.net_of.get((instance, output))
                    if target is not None and target not in seen:
                        seen.add(target)
                        following.add(target)
        frontier = following
    return None


def check_revision(findings, view, rules, masters):
    pairs = collections.defaultdict(dict)
    for name, component in view.components.items():
        bit = rules.revision_bit(name)
        if bit is not None:
            pairs[bit[0]][bit[1]] = component
    expected = {"low": rules.ties["tie_low"], "high": rules.ties["tie_high"]}
    value = 0
    readable = True
    for bit in range(REVISION_BITS):
        pair = pairs.pop(bit, {})
        missing = [kind for kind in expected if kind not in pair]
        for kind in missing:
            findings.miss("revision", f"bit {bit} has no u_{kind}")
        wrong = [kind for kind, component in pair.items() if component.master != expected[kind]]
        for kind in wrong:
            findings.miss("revision", f"{pair[kind].name} is a {pair[kind].master}, not a {expected[kind]}")
        unknown = [kind for kind, component in pair.items() if component.master not in masters]
        for kind in unknown:
            findings.miss("revision", f"{pair[kind].master} of {pair[kind].name} is in no LEF file given")
        if missing or wrong or unknown:
            readable = False
            continue

        # Both tie cells fixed and side by side in one row
        boxes = {kind: view.box(component, masters) for kind, component in pair.items()}
        for kind, box in boxes.items():
            if box is None:
                findings.miss("revision", f"{pair[kind].name} is not placed")
            elif pair[kind].status != FIRM_STATUS:
                findings.miss("revision", f"{pair[kind].name} is {pair[kind].status}, not {FIRM_STATUS}")
        if None not in boxes.values():
            low, high = boxes["low"], boxes["high"]
            if low[1] != high[1] or (low[2] != high[0] and high[2] != low[0]):
                findings.miss("revision", f"the tie cells of bit {bit} are not side by side in one row")

        # Exactly one tie cell drives the bit's net, whose loads lead to the bit's read register
        drivers = []
        for kind in ("low", "high"):
            component = pair[kind]
            for pin in masters[component.master].outputs:
                net = view.net_of.get((component.name, pin))
                if net is not None and any(instance != component.name for instance, _ in view.nets[net]):
                    drivers.append((kind, net))
        if len(drivers) != 1:
            findings.miss("revision", f"bit {bit} is driven by {len(drivers)} of its tie cells, not by one")
            readable = False
            continue
        kind, net = drivers[0]
        if net in view.supply:
            findings.miss("revision", f"the net of bit {bit} is the supply net {net}")
        register = READ_REGISTER.format(REVISION_FIELD_LOW + bit)
        depth = reaches_register(view, masters, net, register)
        loads = len(view.nets[net]) - 1
        if depth is None:
            findings.miss("revision", f"the net {net} of bit {bit} reaches no register {register} within "
                                      f"{READ_DEPTH} cells")
        else:
            findings.note("revision", f"bit {bit} from u_{kind} on {net} ({plural(loads, 'load')}), "
                                      f"{plural(depth, 'cell')} ahead of {register}")
        value |= int(kind == "high") << bit
    for bit in sorted(pairs):
        findings.miss("revision", f"tie cells of a bit {bit} beyond the {REVISION_BITS} of the field")
    if readable:
        findings.note("revision", f"REVISION reads 0x{value:02x} as the layout sets it")
    findings.ok("revision", f"{REVISION_BITS} bits, each a tie-low and a tie-high cell side by side and fixed, one "
                            "of them driving the bit into the register read path")
    return value if readable else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--settings", required=True, help="the layout settings, for the spare mix and the names")
    parser.add_argument("--synthesis-summary", required=True, help="synthesis summary, for its cells line")
    parser.add_argument("--least", type=float, required=True, help="least share of spare cells, 0 to 1")
    arguments = parser.parse_args()

    # Read the views
    rules = SpareRules(arguments.settings)
    synthesized = read_synthesized_cells(arguments.synthesis_summary)
    print(f"spares: reading {len(arguments.lef)} LEF files")
    masters = read_lef(arguments.lef)
    print(f"spares: reading {arguments.def_path}")
    view = DefView(arguments.def_path)
    print(f"spares: {len(view.components)} components, {len(view.nets)} nets")

    # Check each rule
    findings = Findings()
    groups, complete = check_groups(findings, view, rules, masters)
    by_master, share = check_share(findings, groups, rules, synthesized, arguments.least)
    check_wiring(findings, view, rules, masters, groups)
    check_placement(findings, view, rules, masters, groups)
    revision = check_revision(findings, view, rules, masters)

    # Summary
    print(f"spares: {len(groups)} groups, {len(complete)} complete")
    for master, count in sorted(by_master.items()):
        print(f"spares: {count:6d} {master}")
    print(f"spares: {sum(by_master.values())} spare cells, {100 * share:.2f}% of {synthesized} synthesized cells")
    print(f"FIGURE spare_groups {len(complete)}")
    print(f"FIGURE spare_share_pct {100 * share:.2f}")
    if findings.count:
        print(f"spares: FAIL, {plural(findings.count, 'finding')}")
        return 1
    print(f"spares: PASS, {len(complete)} complete groups, REVISION 0x{revision:02x}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ViewError) as error:
        print(f"spares: FAIL, {error}")
        sys.exit(1)
