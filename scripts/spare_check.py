#!/usr/bin/env python3
"""Spare groups and revision bits of a placed or final DEF"""

import argparse
import collections
import sys

from netlist import ViewError
from spares import FIRM_STATUS, DefView, SpareRules, group_faults, read_lef, read_used_spares, spare_groups

# INFO[15:8] holds the revision, and the read port registers each bit of INFO in the acknowledge data
REVISION_BITS = 8
REVISION_FIELD_LOW = 8
READ_REGISTER = "u_cfg_regs.acknowledge_rdata[{}]"
READ_DEPTH = 12


class Findings:
    def __init__(self):
        self.count = 0
        self.rules = collections.Counter()
        self.groups = set()

    def miss(self, rule, detail, group=None):
        print(f"spares: {rule:<10} MISS {detail}")
        self.count += 1
        self.rules[rule] += 1
        if group is not None:
            self.groups.add(group)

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
            findings.miss("groups", fault, number)
        if not faults:
            complete.add(number)
    numbers = sorted(int(number) for number in groups)
    width = len(min(groups, key=len))
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    for gap in gaps:
        findings.miss("groups", f"group {rules.prefix}{gap:0{width}d}_ is missing below {rules.prefix}{max(groups)}_")
    findings.ok("groups", f"{len(groups)} groups, each of the {len(rules.mix)} cells of the mix and its two tie cells")
    return groups, complete


def check_share(findings, groups, rules, synthesized, least, used):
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
    if used:
        left = spares - len(used)
        findings.note("share", f"{left} of them are left unused, {100 * left / synthesized:.2f}% of the synthesized "
                               "cells")
    return masters, share


def describe_pins(view, name, pins):
    """PIN=NET for each pin, with open pins marked"""
    words = []
    for pin in pins:
        net = view.net_of.get((name, pin))
        words.append(f"{pin}={net}" if net else f"{pin} open")
    return " ".join(words)


def check_used(findings, view, rules, masters, groups, edits):
    """Each spare cell that the edit list uses: a cell of a group, its outputs driving design nets and its inputs on
    design nets or on its own group's tie-low net, on the nets that the edits give its pins"""
    low_nets = {rules.low_net(number): number for number in groups}
    cells = {component.name: (number, role, component) for number, members in groups.items()
             for role, component in members.items()}
    findings.note("used", f"{plural(len(edits.used), 'spare cell')} used by {edits.path}, {edits.edits} edits")
    rows = []
    for name in sorted(edits.used):
        if name not in cells:
            findings.miss("used", f"{edits.path} uses {name}, which is no cell of a spare group in the layout")
            continue
        number, role, component = cells[name]
        master = masters.get(component.master)
        if master is None:
            continue
        low = rules.low_net(number)

        # Outputs drive the revision's nets, so at least one must reach a load
        loads = 0
        for pin in master.outputs:
            net = view.net_of.get((name, pin))
            if net is not None:
                loads += len(other_pins(view, net, name, pin))
        if loads == 0:
            findings.miss("used", f"{name} is used by the edit list, but no output of it reaches another pin")

        # Inputs on design nets, or on the group's own tie-low net where the fix leaves them tied
        for pin in master.inputs:
            net = view.net_of.get((name, pin))
            if net is None:
                findings.miss("used", f"{name}/{pin} is floating")
            elif net in view.supply:
                findings.miss("used", f"{name}/{pin} is on the supply net {net}")
            elif net in low_nets and net != low:
                findings.miss("used", f"{name}/{pin} is on {net} of group {rules.prefix}{low_nets[net]}_, not on "
                                      f"a design net or {low}")

        # The pins that the edits connect or disconnect carry what the edits give them
        for (instance, pin), wanted in sorted(edits.pins.items()):
            if instance != name or wanted is None:
                continue
            net = view.net_of.get((name, pin)) or ""
            if net != wanted:
                findings.miss("used", f"{name}/{pin} is on {net or 'no net'}, where the edit list puts it on "
                                      f"{wanted or 'no net'}")
        rows.append((number, name, component.master, describe_pins(view, name, master.outputs),
                     describe_pins(view, name, master.inputs)))

    # Table of the used cells and their new function
    if rows:
        widths = [max(len(row[index]) for row in rows + [("group", "cell", "master", "outputs", "")])
                  for index in range(4)]
        head = ("group", "cell", "master", "outputs", "inputs")
        for row in [head] + rows:
            print("spares: used       " + " ".join(f"{word:<{width}}" for word, width in zip(row, widths))
                  + f" {row[4]}")
    findings.ok("used", f"{plural(len(rows), 'used spare cell')}, each driving design nets from inputs on design nets "
                        "or its own tie-low net, as the edit list wires it")


def check_wiring(findings, view, rules, masters, groups, used):
    """Every input of an unused spare cell on its group's tie-low net, which no other cell drives and no cell outside
    the group reads, and every output open"""
    low_nets = {rules.low_net(number): number for number in groups}
    dangling = 0
    for number in sorted(groups):
        cells = groups[number]
        low = rules.low_net(number)
        members = {component.name for role, component in cells.items() if role != "tie_high"}

        # The group's tie-low cell alone drives the group's net, which reaches no port and no other cell
        tie = cells.get("tie_low")
        if low not in view.nets:
            findings.miss("wiring", f"the layout has no net {low}", number)
        else:
            for instance, pin in view.nets[low]:
                if instance == "PIN":
                    findings.miss("wiring", f"{low} reaches the port {pin}", number)
                elif instance not in members:
                    findings.miss("wiring", f"{low} reaches {instance}/{pin}, which is no cell of its group", number)
            if low in view.supply:
                findings.miss("wiring", f"{low} is a supply net", number)
        if tie is not None and tie.master in masters:
            for pin in masters[tie.master].outputs:
                net = view.net_of.get((tie.name, pin))
                if net != low:
                    findings.miss("wiring", f"{tie.name}/{pin} drives {net or 'no net'}, not {low}", number)

        for role, component in sorted(cells.items()):
            if role in rules.ties or component.name in used:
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
                    findings.miss("wiring", f"{component.name}/{pin} is floating", number)
                elif net in view.supply:
                    findings.miss("wiring", f"{component.name}/{pin} is on the supply net {net}", number)
                elif net in low_nets and net != low:
                    findings.miss("wiring", f"{component.name}/{pin} is on {net} of group {rules.prefix}"
                                            f"{low_nets[net]}_, not {low}{reason}", number)
                elif net != low:
                    findings.miss("wiring", f"{component.name}/{pin} is on the design net {net}, not {low}{reason}",
                                  number)

            # Outputs stay open, where a net that reaches nothing else counts as open
            for pin in master.outputs:
                net = view.net_of.get((component.name, pin))
                if net is None:
                    continue
                others = other_pins(view, net, component.name, pin)
                if others:
                    instance, other = others[0]
                    findings.miss("outputs", f"{component.name}/{pin} drives {net}, which reaches "
                                             f"{plural(len(others), 'pin')} such as {pin_name(instance, other)}",
                                  number)
                else:
                    dangling += 1

        # The tie-high output stays open too, unless the edit list uses it
        high = cells.get("tie_high")
        if high is not None and high.master in masters and high.name not in used:
            for pin in masters[high.master].outputs:
                net = view.net_of.get((high.name, pin))
                if net is not None and other_pins(view, net, high.name, pin):
                    findings.miss("outputs", f"{high.name}/{pin} drives {net}, which reaches other pins", number)
                elif net is not None:
                    dangling += 1

    which = "unused spare cells" if used else "spare cells"
    findings.ok("wiring", f"every input of the {which}, the flops' CLK, SI and SE and the clock gates' CLK, ENA and SE "
                          f"included, on its group's {rules.prefix}NN_low, driven by its tie-low cell alone")
    findings.ok("outputs", f"every output of the {which} and every unused tie-high output open"
                + (f", {dangling} of them on a net that reaches nothing" if dangling else ""))


def check_placement(findings, view, rules, masters, groups, used):
    for number in sorted(groups):
        cells = groups[number]
        boxes = []
        for role, component in cells.items():
            if component.master not in masters:
                continue
            box = view.box(component, masters)
            if box is None:
                findings.miss("placement", f"{component.name} is not placed", number)
                continue
            if component.status != FIRM_STATUS:
                findings.miss("placement", f"{component.name} is {component.status}, not {FIRM_STATUS}", number)
            if not any(left <= box[0] and box[2] <= right for left, right in view.row_at(box[1])):
                findings.miss("placement", f"{component.name} at ({view.micron(box[0]):.3f}, "
                                           f"{view.micron(box[1]):.3f}) um stands in no core row", number)
            boxes.append((box, component.name))
        if len(boxes) < 2:
            continue

        # One row, each cell touching the next
        rows = {box[1] for box, _ in boxes}
        if len(rows) > 1:
            findings.miss("placement", f"group {rules.prefix}{number}_ spreads over {len(rows)} rows", number)
            continue
        boxes.sort()
        for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
            gap = view.micron(right[0] - left[2])
            if gap < 0:
                findings.miss("placement", f"{left_name} and {right_name} overlap by {-gap:.3f} um", number)
            elif gap > 0:
                findings.miss("placement", f"{left_name} and {right_name} are {gap:.3f} um apart, not side by side",
                              number)
    findings.ok("placement", f"every spare cell{', used or not,' if used else ''} fixed in a core row, each group side "
                             "by side in one row")


def check_left(findings, rules, groups, used):
    """What the revision leaves of each group that it takes cells from, and the groups that it leaves whole"""
    touched = sorted({number for number, cells in groups.items()
                      if any(component.name in used for component in cells.values())})
    for number in touched:
        cells = groups[number]
        left = [role for role, _ in rules.mix if role in cells and cells[role].name not in used]
        taken = [role for role, _ in rules.mix if role in cells and cells[role].name in used]
        if number in findings.groups:
            findings.miss("left", f"group {rules.prefix}{number}_ keeps {len(left)} unused cells, but not all of them "
                                  f"are tied to {rules.low_net(number)} with outputs open and fixed in its row")
        else:
            print(f"spares: {'left':<10} ok   group {rules.prefix}{number}_ gave {', '.join(taken)} and keeps "
                  f"{len(left)} cells ({', '.join(left)}) on {rules.low_net(number)} with outputs open")
    whole = [number for number in groups if number not in touched and number not in findings.groups]
    broken = sorted(number for number in groups if number not in touched and number in findings.groups)
    untouched = f"{len(groups) - len(touched)} groups" + (" that the revision does not use" if used else "")
    if broken:
        findings.miss("whole", f"{len(broken)} of the {untouched} {'is' if len(broken) == 1 else 'are'} not whole: "
                               f"{', '.join(rules.prefix + number + '_' for number in broken)}")
    findings.ok("whole", f"{untouched}, each whole: {len(rules.mix)} cells and two tie cells, inputs on its own "
                         "tie-low net, outputs open, fixed side by side in one row")
    return touched, len(whole)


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


def edited_revision(rules, edits, base):
    """The REVISION that the edit list sets on the base's value, from the bits that it moves between tie cells"""
    value = base
    for (source, _), (target, _) in edits.moves if edits else []:
        bit, kind = rules.revision_bit(target) or (None, None)
        if bit is not None and kind == "high":
            value |= 1 << bit
        bit, kind = rules.revision_bit(source) or (None, None)
        if bit is not None and kind == "high":
            value &= ~(1 << bit)
    return value


def check_revision(findings, view, rules, masters, expected_value, edits):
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
        if not drivers:
            findings.miss("revision", f"the net of bit {bit} is on neither of its tie cells")
            readable = False
            continue
        if len(drivers) > 1:
            findings.miss("revision", f"bit {bit} is driven by both of its tie cells, on "
                                      f"{' and '.join(net for _, net in drivers)}")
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
        origin = edits.path if edits else "the RTL, with no edit list,"
        if value != expected_value:
            findings.miss("revision", f"REVISION reads 0x{value:02x} in the layout, but {origin} sets "
                                      f"0x{expected_value:02x}")
        else:
            findings.note("revision", f"REVISION reads 0x{value:02x} as the layout sets it, and as {origin} sets it")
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
    parser.add_argument("--base-revision", required=True, type=lambda text: int(text, 16),
                        help="REVISION of the base layout as the RTL sets it, in hexadecimal")
    parser.add_argument("--edits", default="", help="edit list of the layout's metal revision, whose spare cells "
                                                    "count as used; every other spare must be unused")
    arguments = parser.parse_args()

    # Read the views and the edit list
    rules = SpareRules(arguments.settings)
    synthesized = read_synthesized_cells(arguments.synthesis_summary)
    edits = read_used_spares(arguments.edits, rules.pattern)
    used = edits.used if edits else set()
    print(f"spares: reading {len(arguments.lef)} LEF files")
    masters = read_lef(arguments.lef)
    print(f"spares: reading {arguments.def_path}")
    view = DefView(arguments.def_path)
    print(f"spares: {len(view.components)} components, {len(view.nets)} nets")
    if edits:
        print(f"spares: the spare cells that {edits.path} names are used, every other one is held to the rules of an "
              "unused spare")
    else:
        print("spares: no edit list, so every spare cell is held to the rules of an unused spare")

    # Check each rule
    findings = Findings()
    groups, complete = check_groups(findings, view, rules, masters)
    by_master, share = check_share(findings, groups, rules, synthesized, arguments.least, used)
    if edits:
        check_used(findings, view, rules, masters, groups, edits)
    check_wiring(findings, view, rules, masters, groups, used)
    check_placement(findings, view, rules, masters, groups, used)
    touched, whole = check_left(findings, rules, groups, used)
    expected = edited_revision(rules, edits, arguments.base_revision)
    revision = check_revision(findings, view, rules, masters, expected, edits)

    # Summary
    print(f"spares: {len(groups)} groups, {len(complete)} complete, " +
          (f"{len(touched)} used by the revision, {whole} others whole" if used else f"{whole} whole"))
    for master, count in sorted(by_master.items()):
        taken = sum(1 for name in used if name in view.components and view.components[name].master == master)
        print(f"spares: {count:6d} {master}" + (f", {taken} used" if taken else ""))
    print(f"spares: {sum(by_master.values())} spare cells, {100 * share:.2f}% of {synthesized} synthesized cells, "
          f"{len(used)} used")
    print(f"FIGURE spare_groups {len(complete)}")
    print(f"FIGURE spare_share_pct {100 * share:.2f}")
    print(f"FIGURE spare_cells_used {len(used)}")
    print(f"FIGURE spare_groups_whole {whole}")
    if findings.count:
        print(f"spares: FAIL, {plural(findings.count, 'finding')}")
        return 1
    if used:
        usage = f"{plural(len(used), 'spare cell')} used in groups {', '.join(touched)}, {whole} groups whole"
    else:
        usage = "every spare unused"
    print(f"spares: PASS, {len(complete)} complete groups, {usage}, REVISION 0x{revision:02x}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ViewError) as error:
        print(f"spares: FAIL, {error}")
        sys.exit(1)
