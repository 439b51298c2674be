#!/usr/bin/env python3
"""Strings of hold buffers and the pins that they end at"""

import argparse
import collections
import sys

from clock_network import Layout, ViewError, add_view_arguments
from netlist import lef_sizes

CLASSES = ("scan_input", "D", "bank", "logic", "clock_gate", "register_other", "port")
CLASS_TITLES = {
    "scan_input": "scan input",
    "D": "D",
    "bank": "bank",
    "logic": "logic",
    "clock_gate": "clock gate enable",
    "register_other": "other register pin",
    "port": "output port",
    "mixed": "mixed",
    "none": "no load",
}
SAMPLED = ("scan_input", "D", "bank", "logic")
SAMPLE_SIZE = 10
LONGEST_SHARE = 0.5
FOLLOW_LEVELS = 24
FOLLOW_PINS = 4000


class HoldString:
    """A path of hold buffers from one that no hold buffer drives to one that drives no hold buffer"""

    def __init__(self, buffers, endpoints, taps):
        self.buffers = buffers
        self.endpoints = sorted(endpoints)
        self.taps = sorted(taps)
        self.owned = []

    @property
    def root(self):
        return self.buffers[0]

    @property
    def classes(self):
        return sorted({kind for kind, _, _ in self.endpoints})

    @property
    def kind(self):
        classes = self.classes
        if not classes:
            return "none"
        return classes[0] if len(classes) == 1 else "mixed"


class HoldNetwork:
    def __init__(self, layout):
        self.layout = layout
        self.design = layout.design
        self.netlist = layout.netlist
        self.holds = sorted(name for name, group in layout.group.items() if group == "hold_buffer")
        self.strings = []
        self.forks = 0
        self.build()

    def follower(self, instance):
        follower = self.design.cell(instance).follower()
        if follower is None or follower[2]:
            raise ViewError(f"the hold buffer {instance} is a {self.layout.masters[instance]}, not a buffer")
        return follower

    def endpoint_class(self, instance, pin):
        if instance == "port":
            return "port"
        group = self.layout.group[instance]
        if group == "register":
            return {"SI": "scan_input", "D": "D"}.get(pin, "register_other")
        if group == "macro":
            return "bank"
        if group == "clock_gate":
            return "clock_gate"
        return "logic"

    def build(self):
        """Follow every hold buffer that no hold buffer drives to each last buffer behind it"""
        hold_set = set(self.holds)
        following = {}
        others = {}
        roots = []
        for name in self.holds:
            source, target = (self.netlist.net(name, pin) for pin in self.follower(name)[:2])
            driver = self.design.driver(source) if source is not None else None
            if driver is None or driver[0] not in hold_set:
                roots.append(name)
            readers = self.design.readers.get(target, []) if target is not None else []
            following[name] = sorted(instance for instance, _ in readers if instance in hold_set)
            others[name] = [(self.endpoint_class(instance, pin), instance, pin)
                            for instance, pin in readers if instance not in hold_set]
            self.forks += int(len(following[name]) > 1)

        # Walk each root depth first, so that a shared first part belongs to the first string by name
        owner = {}
        for root in roots:
            stack = [[root]]
            while stack:
                path = stack.pop()
                name = path[-1]
                if name in path[:-1] or len(path) > len(self.holds):
                    raise ViewError(f"the hold buffers from {root} form a loop")
                if not following[name]:
                    taps = [endpoint for buffer in path[:-1] for endpoint in others[buffer]]
                    string = HoldString(path, others[name], taps)
                    for buffer in path:
                        if buffer not in owner:
                            owner[buffer] = string
                            string.owned.append(buffer)
                    self.strings.append(string)
                    continue
                stack.extend(path + [child] for child in reversed(following[name]))
        if len(owner) != len(self.holds):
            left = sorted(hold_set - set(owner))
            raise ViewError(f"{len(left)} hold buffers belong to no string, a loop such as {left[0]}")

    def follow(self, instance):
        """The register or bank pin nearest ahead of a logic gate, or None"""
        frontier = [instance]
        visited = {instance}
        pins = 0
        for _ in range(FOLLOW_LEVELS):
            found = []
            following = []
            for name in frontier:
                cell = self.design.cell(name)
                for output in cell.outputs:
                    net = self.netlist.net(name, output)
                    for reader, pin in self.design.readers.get(net, []) if net is not None else []:
                        pins += 1
                        if reader == "port":
                            continue
                        group = self.layout.group[reader]
                        if group == "register" and pin in ("D", "SI"):
                            found.append((reader, pin))
                        elif group == "macro":
                            found.append((reader, pin))
                        elif group not in ("register", "clock_gate", "macro") and reader not in visited:
                            visited.add(reader)
                            following.append(reader)
            if found:
                return sorted(found)[0]
            if not following or pins > FOLLOW_PINS:
                return None
            frontier = sorted(following)
        return None


def spread(items, count):
    """Up to count items, evenly spaced through the list"""
    if len(items) <= count:
        return list(items)
    return [items[(index * len(items)) // count] for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells, for the buffers' area")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--samples", required=True, help="file of sampled endpoints, one 'class instance/pin' a line")
    arguments = parser.parse_args()

    def log(text):
        print(f"hold_strings: {text}", flush=True)

    sizes = lef_sizes(arguments.lef)
    layout = Layout(arguments.def_path, arguments.netlist, arguments.lib, log=log)
    for error in layout.errors[:10]:
        log(f"note, grouping error: {error}")
    network = HoldNetwork(layout)
    if not network.holds:
        print("hold_strings: FAIL, the design holds no hold buffers")
        return 1
    log(f"{len(network.holds)} hold buffers in {len(network.strings)} strings")

    # Count strings, buffers and masters by class
    strings = collections.Counter()
    buffers = collections.Counter()
    masters = collections.Counter()
    lengths = collections.Counter()
    taps = collections.Counter()
    area = 0.0
    for string in network.strings:
        strings[string.kind] += 1
        buffers[string.kind] += len(string.owned)
        lengths[(len(string.buffers), string.kind)] += 1
        for name in string.owned:
            master = layout.masters[name]
            if master not in sizes:
                raise ViewError(f"{master} has no LEF size")
            masters[(string.kind, master)] += 1
            area += sizes[master][0] * sizes[master][1]
        for kind, _, _ in string.taps:
            taps[kind] += 1
    kinds = [kind for kind in CLASSES + ("mixed", "none") if strings[kind]]

    report = ["Hold buffer strings", "",
              f"Design {arguments.def_path} and {arguments.netlist}",
              "A string runs from a hold buffer that no hold buffer drives to one that drives no hold buffer, and is "
              "classed by the pins that its last buffer drives. Where strings share their first buffers, those are "
              "counted once, with the first string by name.", ""]
    head = f"{'class':20s} {'strings':>8s} {'buffers':>8s} {'per string':>10s}"
    report += [head, "-" * len(head)]
    for kind in kinds:
        report.append(f"{CLASS_TITLES[kind]:20s} {strings[kind]:8d} {buffers[kind]:8d} "
                      f"{buffers[kind] / strings[kind]:10.2f}")
    total_strings, total_buffers = sum(strings.values()), sum(buffers.values())
    report += ["-" * len(head), f"{'all':20s} {total_strings:8d} {total_buffers:8d} "
               f"{total_buffers / total_strings:10.2f}", "",
               f"Hold buffer area {area:.1f} um2",
               f"Hold buffers that drive two or more hold buffers {network.forks}",
               f"Strings with a buffer before the last that also drives another pin "
               f"{sum(1 for string in network.strings if string.taps)}, at "
               + (", ".join(f"{count} {CLASS_TITLES[kind]}" for kind, count in sorted(taps.items())) or "none"), ""]

    # Buffers by master and class
    master_names = sorted({master for _, master in masters})
    report += ["Buffers by master", ""]
    head = f"{'master':22s} " + " ".join(f"{CLASS_TITLES[kind]:>11s}" for kind in kinds) + f" {'all':>8s}"
    report += [head, "-" * len(head)]
    for master in master_names:
        counts = [masters[(kind, master)] for kind in kinds]
        report.append(f"{master:22s} " + " ".join(f"{count:11d}" for count in counts) + f" {sum(counts):8d}")
    report.append("")

    # Length histogram
    report += ["Strings by length in buffers", ""]
    head = f"{'length':>6s} " + " ".join(f"{CLASS_TITLES[kind]:>11s}" for kind in kinds) + f" {'all':>8s}"
    report += [head, "-" * len(head)]
    for length in sorted({length for length, _ in lengths}):
        counts = [lengths[(length, kind)] for kind in kinds]
        report.append(f"{length:6d} " + " ".join(f"{count:11d}" for count in counts) + f" {sum(counts):8d}")

    # List the mixed strings
    mixed = [string for string in network.strings if string.kind == "mixed"]
    if mixed:
        report += ["", "Mixed strings", ""]
        for string in sorted(mixed, key=lambda item: item.root):
            ends = ", ".join(f"{instance}/{pin}" for _, instance, pin in string.endpoints[:4])
            report.append(f"{string.root}: {len(string.buffers)} buffers, ends at "
                          f"{' and '.join(CLASS_TITLES[kind] for kind in string.classes)} ({ends})")

    # Sample each class: the longest strings first, then strings spread through the rest by endpoint name
    samples = []
    log("choosing the samples")
    for kind in SAMPLED:
        candidates = []
        for string in network.strings:
            if string.kind != kind:
                continue
            _, instance, pin = string.endpoints[0]
            if kind == "logic":
                reached = network.follow(instance)
                if reached is None:
                    continue
                instance, pin = reached
            candidates.append((len(string.buffers), instance, pin))
        longest = sorted(candidates, key=lambda item: (-item[0], item[1], item[2]))
        chosen = []
        for _, instance, pin in longest:
            if len(chosen) >= round(SAMPLE_SIZE * LONGEST_SHARE):
                break
            if (instance, pin) not in chosen:
                chosen.append((instance, pin))
        rest = sorted({(instance, pin) for _, instance, pin in candidates} - set(chosen))
        chosen += spread(rest, SAMPLE_SIZE - len(chosen))
        samples += [(kind, instance, pin) for instance, pin in chosen]
        log(f"{len(chosen)} samples of {CLASS_TITLES[kind]} from {len(candidates)} strings")
    with open(arguments.samples, "w") as output:
        for kind, instance, pin in samples:
            output.write(f"{kind} {layout.spellings[instance]}/{pin}\n")
    report += ["", f"Samples in {arguments.samples}, {len(samples)} endpoints, with names spelt as the timer reports "
               "them (brackets in flat names escaped)"]

    with open(arguments.out, "w") as output:
        output.write("\n".join(report) + "\n")
    for line in report[5:]:
        print(line)
    print(f"FIGURE hold_strings {total_strings}")
    print(f"FIGURE hold_buffers {total_buffers}")
    print(f"FIGURE hold_area_um2 {area:.1f}")
    print(f"hold_strings: PASS, {total_strings} strings, report in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"hold_strings: FAIL, {error}")
        sys.exit(1)
