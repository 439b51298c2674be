#!/usr/bin/env python3
"""Clock network and cell groups of a final layout"""

import argparse
import collections
import fnmatch
import re
import sys

from netlist import Design, Liberty, Netlist, ViewError, open_text

# Groups by master
REGISTER_MASTERS = ("SDFH*", "DFF*", "DHL*", "DLL*")
CLOCK_GATE_MASTERS = ("ICG*",)
MACRO_MASTERS = ("fakeram*",)
PHYSICAL_MASTERS = ("TAPCELL*", "FILLER*")
MACRO_CLOCK_PINS = ("clk",)

# Clock buffers by level, and the names that the layout scripts and the tree builder give them
CLOCK_PORTS = ("clk", "cfg_clk")
CLOCK_LEVELS = ("trunk", "cfg_clk_delay", "bank", "gate_feed", "gated_tree", "leaf", "cfg_clk_tree")
CLOCK_NAMES = {"clk_trunk_*": "trunk", "cfg_clk_delay_*": "cfg_clk_delay", "clk_bank_*": "bank", "clkbuf_*": None}
LEVEL_TITLES = {
    "trunk": "clk trunk",
    "cfg_clk_delay": "cfg_clk delay",
    "bank": "bank clock",
    "gate_feed": "gate feed",
    "gated_tree": "gated tree",
    "leaf": "leaf",
    "cfg_clk_tree": "cfg_clk tree",
}

HOLD_NAMES = ("hold*",)
SCAN_ENABLE_PORT = "scan_en"
GROUPS = ("register", "clock_gate", "clock_buffer", "hold_buffer", "scan_enable_tree", "port_buffer", "logic", "macro",
          "physical", "spare")
GROUP_TITLES = {
    "register": "registers",
    "clock_gate": "clock gates",
    "clock_buffer": "clock buffers",
    "hold_buffer": "hold buffers",
    "scan_enable_tree": "scan enable tree",
    "port_buffer": "port buffers",
    "logic": "logic",
    "macro": "macros",
    "physical": "physical cells",
    "spare": "spare cells and their ties",
}

MASTER = re.compile(r"^([A-Z]+)(x\w+?)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def plain(name):
    """An instance name without the escapes of DEF and of the timer's reports"""
    return name.replace("\\", "")


def master_parts(master):
    """Function, size and threshold flavour of a standard cell, such as BUF, x12f and SLVT"""
    match = MASTER.match(master)
    if match is None:
        return master, "", ""
    return match.group(1), match.group(2), FLAVOURS[match.group(3)]


def read_components(path):
    """Master of every component of a DEF, by plain name, and the DEF's own spelling of each name"""
    masters = {}
    spellings = {}
    expected = None
    with open_text(path) as lines:
        for line in lines:
            if expected is None:
                if line.startswith("COMPONENTS"):
                    expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise ViewError(f"{path}: cannot read the component line '{line.strip()}'")
                masters[plain(words[1])] = words[2]
                spellings[plain(words[1])] = words[1]
    if expected is None:
        raise ViewError(f"{path} has no COMPONENTS section")
    if len(masters) != expected:
        raise ViewError(f"{path} declares {expected} components and lists {len(masters)}")
    return masters, spellings


class ClockBuffer:
    def __init__(self, name, master, port, gated, parent, inverts):
        self.name = name
        self.master = master
        self.function, self.size, self.flavour = master_parts(master)
        self.port = port
        self.gated = gated
        self.parent = parent
        self.inverts = inverts
        self.registers = 0
        self.gates = 0
        self.banks = 0
        self.buffers = 0
        self.level = None


class Layout:
    """The final netlist and every component of the DEF, each instance placed in one group"""

    def __init__(self, def_path, netlist_path, lib_paths, log=print, spares="spare_*"):
        self.spare_pattern = spares
        log(f"reading {len(lib_paths)} Liberty files")
        self.liberty = Liberty(lib_paths)
        log(f"reading the components of {def_path}")
        self.masters, self.spellings = read_components(def_path)
        log(f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        self.physical_masters = {master for master in self.masters.values() if matches(master, PHYSICAL_MASTERS)}
        self.design = Design(netlist, self.liberty, self.physical_masters)
        self.netlist = netlist
        self.check_instances()

        self.group = {}
        self.clock_buffers = {}
        self.clock_sinks = {}
        self.stray_sinks = []
        self.errors = []
        self.notes = []
        self.place_by_master()
        log("tracing the clock network from " + " and ".join(CLOCK_PORTS))
        self.trace_clocks()
        self.place_clock_buffers()
        self.place_rest()
        log(f"placed {len(self.group)} instances, {len(self.errors)} errors")

    def check_instances(self):
        """The netlist must hold every component of the DEF but the physical cells, with the same master"""
        netlist_instances = self.netlist.instances
        for name, (master, _) in netlist_instances.items():
            if name not in self.masters:
                raise ViewError(f"the netlist instance {name} is not in the DEF")
            if self.masters[name] != master:
                raise ViewError(f"{name} is a {master} in the netlist and a {self.masters[name]} in the DEF")
        missing = [name for name, master in self.masters.items()
                   if master not in self.physical_masters and name not in netlist_instances]
        if missing:
            raise ViewError(f"{len(missing)} components of the DEF are not in the netlist, such as {missing[0]}")

    def spare_in_use(self, name):
        """A spare that a metal revision wired in has a pin on a net other than its group's tie net"""
        group = re.match(r"(.*?_\d+_)", name)
        tie = f"{group.group(1)}low" if group else None
        pins = self.netlist.instances.get(name, (None, {}))[1]
        return any(bit not in (None, tie) for bits in pins.values() for bit in bits)

    def place_by_master(self):
        for name, master in self.masters.items():
            if fnmatch.fnmatchcase(name, self.spare_pattern) and not self.spare_in_use(name):
                # Unused spare cells have their clock pins tied, so no clock trace reaches them
                self.group[name] = "spare"
            elif matches(master, PHYSICAL_MASTERS):
                self.group[name] = "physical"
            elif matches(master, MACRO_MASTERS):
                self.group[name] = "macro"
            elif matches(master, REGISTER_MASTERS):
                if not self.liberty.cell(master).clock_pins():
                    raise ViewError(f"the register {name} ({master}) has no clock pin in its Liberty view")
                self.group[name] = "register"
            elif matches(master, CLOCK_GATE_MASTERS):
                if not self.liberty.cell(master).is_gate:
                    raise ViewError(f"the clock gate {name} ({master}) is no clock gate in its Liberty view")
                self.group[name] = "clock_gate"

    def trace_clocks(self):
        """Walk forward from each clock port through buffers, inverters and clock gates (CLK to GCLK)"""
        design = self.design
        for port in CLOCK_PORTS:
            if port not in self.netlist.ports:
                raise ViewError(f"the netlist has no port {port}")
            stack = [(self.netlist.find(port), False, None)]
            visited = set()
            while stack:
                net, gated, parent = stack.pop()
                if net in visited:
                    self.errors.append(f"the {port} network reaches net {net} twice")
                    continue
                visited.add(net)
                for instance, pin in design.readers.get(net, []):
                    if instance == "port":
                        self.stray_sinks.append((port, f"output port {pin}", net))
                        continue
                    group = self.group.get(instance)
                    cell = design.cell(instance)
                    if group == "register" and pin in cell.clock_pins():
                        self.add_sink(instance, port, gated, parent, "registers")
                    elif group == "macro" and pin in MACRO_CLOCK_PINS:
                        self.add_sink(instance, port, gated, parent, "banks")
                    elif group == "clock_gate" and pin == cell.gate_pins.get("clock_gate_clock_pin"):
                        self.add_sink(instance, port, gated, parent, "gates")
                        output = self.netlist.net(instance, cell.gate_pins.get("clock_gate_out_pin"))
                        if output is not None:
                            stack.append((output, True, instance))
                    elif group is None and cell.follower() and pin == cell.follower()[0]:
                        source, target, inverts = cell.follower()
                        if instance in self.clock_buffers:
                            self.errors.append(f"{instance} is reached twice by the clock trace")
                            continue
                        buffer = ClockBuffer(instance, cell.name, port, gated, parent, inverts)
                        self.clock_buffers[instance] = buffer
                        if parent in self.clock_buffers:
                            self.clock_buffers[parent].buffers += 1
                        output = self.netlist.net(instance, target)
                        if output is not None:
                            stack.append((output, gated, instance))
                    else:
                        self.stray_sinks.append((port, f"{instance}/{pin} ({cell.name})", net))

    def add_sink(self, instance, port, gated, parent, kind):
        if instance in self.clock_sinks:
            self.errors.append(f"{instance} is clocked from {self.clock_sinks[instance][0]} and from {port}")
            return
        self.clock_sinks[instance] = (port, gated, parent)
        if parent in self.clock_buffers:
            setattr(self.clock_buffers[parent], kind, getattr(self.clock_buffers[parent], kind) + 1)

    def upstream_names(self, buffer):
        names = []
        parent = buffer.parent
        while parent is not None:
            names.append(parent)
            parent = self.clock_buffers[parent].parent if parent in self.clock_buffers else \
                self.clock_sinks.get(parent, (None, None, None))[2]
        return names

    def place_clock_buffers(self):
        for name, buffer in self.clock_buffers.items():
            named = next((level for pattern, level in CLOCK_NAMES.items() if fnmatch.fnmatchcase(name, pattern)), "")
            if named == "":
                self.notes.append(f"{name} ({buffer.master}) has no clock buffer name and is placed by the trace")
            if matches(name, HOLD_NAMES):
                self.errors.append(f"the hold buffer {name} sits on the {buffer.port} network")

            # Take the scripts' own buffers by name, once the trace agrees with the name
            if named == "trunk":
                upstream = self.upstream_names(buffer)
                if buffer.port != "clk" or buffer.gated or not all(item.startswith("clk_trunk_") for item in upstream):
                    self.errors.append(f"the trunk buffer {name} is not on the clk trunk")
                buffer.level = "trunk"
            elif named == "cfg_clk_delay":
                upstream = self.upstream_names(buffer)
                if buffer.port != "cfg_clk" or buffer.gated or \
                        not all(item.startswith("cfg_clk_delay_") for item in upstream):
                    self.errors.append(f"the delay buffer {name} is not at the root of cfg_clk")
                buffer.level = "cfg_clk_delay"
            elif buffer.banks:
                if named != "bank":
                    self.notes.append(f"{name} drives a bank clock pin without a bank buffer name")
                if buffer.registers or buffer.gates or buffer.buffers:
                    self.errors.append(f"the bank buffer {name} also drives other clock pins")
                buffer.level = "bank"
            elif named == "bank":
                self.errors.append(f"the bank buffer {name} drives no bank clock pin")
                buffer.level = "bank"

            # Take the tree builder's buffers by what they drive
            elif buffer.port == "cfg_clk":
                buffer.level = "cfg_clk_tree"
            elif buffer.registers:
                buffer.level = "leaf"
            elif buffer.gated:
                buffer.level = "gated_tree"
            else:
                buffer.level = "gate_feed"
            if buffer.inverts:
                self.notes.append(f"{name} ({buffer.master}) inverts the clock")
            self.group[name] = "clock_buffer"

        # Every clock cell must have been reached
        unclocked = collections.defaultdict(list)
        for name, master in self.masters.items():
            group = self.group.get(name)
            if group in ("register", "clock_gate", "macro") and name not in self.clock_sinks:
                unclocked[group].append(name)
            elif group is None and any(fnmatch.fnmatchcase(name, pattern) for pattern in CLOCK_NAMES):
                self.errors.append(f"the clock buffer {name} ({master}) is on no clock network")
        for group, names in sorted(unclocked.items()):
            self.errors.append(f"the trace reaches no clock pin of {len(names)} {GROUP_TITLES[group]}, "
                               f"such as {sorted(names)[0]}")
        for port, sink, net in self.stray_sinks:
            self.errors.append(f"the {port} network on net {net} reaches {sink}, which is no clock pin")

    def place_rest(self):
        """Hold buffers by name, then the scan enable tree and the port buffers by connection, then logic"""
        for name, master in self.masters.items():
            if name in self.group or not matches(name, HOLD_NAMES):
                continue
            follower = self.liberty.cell(master).follower()
            if follower is None or follower[2]:
                self.errors.append(f"the hold buffer {name} is a {master}, not a buffer")
            self.group[name] = "hold_buffer"

        # Follow scan_en through buffers and inverters
        if SCAN_ENABLE_PORT not in self.netlist.ports:
            raise ViewError(f"the netlist has no port {SCAN_ENABLE_PORT}")
        stack = [self.netlist.find(SCAN_ENABLE_PORT)]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.design.readers.get(net, []):
                if instance == "port":
                    continue
                follower = self.design.cell(instance).follower()
                if follower is None or pin != follower[0] or self.group.get(instance) not in (None, "hold_buffer"):
                    continue
                if instance not in self.group:
                    self.group[instance] = "scan_enable_tree"
                stack.append(self.netlist.net(instance, follower[1]))

        # Buffers next to a port, where hold buffers may sit between the two
        for name in self.netlist.instances:
            if name in self.group:
                continue
            follower = self.design.cell(name).follower()
            if follower is not None and not follower[2]:
                source, target = self.netlist.net(name, follower[0]), self.netlist.net(name, follower[1])
                if self.port_behind(source) or self.port_ahead(target):
                    self.group[name] = "port_buffer"
                    continue
            self.group[name] = "logic"

        unplaced = [name for name in self.masters if name not in self.group]
        if unplaced:
            self.errors.append(f"{len(unplaced)} instances are in no group, such as {unplaced[0]}")

    def is_hold(self, instance):
        return self.group.get(instance) == "hold_buffer"

    def port_behind(self, net):
        """Whether an input port drives the net, directly or through hold buffers"""
        while net is not None:
            driver = self.design.driver(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return True
            follower = self.design.cell(driver[0]).follower()
            if not self.is_hold(driver[0]) or follower is None:
                return False
            net = self.netlist.net(driver[0], follower[0])
        return False

    def port_ahead(self, net, depth=0):
        """Whether the net reaches an output port, directly or through hold buffers"""
        if net is None or depth > 64:
            return False
        for instance, pin in self.design.readers.get(net, []):
            if instance == "port":
                return True
            follower = self.design.cell(instance).follower()
            if self.is_hold(instance) and follower is not None:
                if self.port_ahead(self.netlist.net(instance, follower[1]), depth + 1):
                    return True
        return False

    def row(self, name):
        """The group of an instance, with the clock buffers split by level"""
        group = self.group[name]
        if group == "clock_buffer":
            return f"clock_buffer:{self.clock_buffers[name].level}"
        return group


def add_view_arguments(parser):
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for every component")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist, for the connections")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty views of the cells and macros")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--listing", help="file for one line per clock buffer and clock gate")
    arguments = parser.parse_args()

    def log(text):
        print(f"clock_network: {text}", flush=True)

    layout = Layout(arguments.def_path, arguments.netlist, arguments.lib, log=log, spares=arguments.spares)

    # Count the groups and the clock buffers by level
    counts = collections.Counter(layout.group.values())
    for group in GROUPS:
        print(f"clock_network: {counts[group]:7d} {GROUP_TITLES[group]}")
    levels = collections.Counter(buffer.level for buffer in layout.clock_buffers.values())
    masters = collections.Counter((buffer.level, buffer.master) for buffer in layout.clock_buffers.values())
    for level in CLOCK_LEVELS:
        kinds = ", ".join(f"{count} {master}" for (item, master), count in sorted(masters.items()) if item == level)
        print(f"clock_network: {levels[level]:7d} {LEVEL_TITLES[level]} buffers ({kinds})")
    gated = sum(1 for name, sink in layout.clock_sinks.items() if layout.group[name] == "register" and sink[1])
    print(f"clock_network: {gated} of {counts['register']} registers behind clock gates")

    # List the clock buffers and gates
    if arguments.listing:
        with open(arguments.listing, "w") as listing:
            listing.write("instance\tlevel\tmaster\tsize\tvt\tclock\tgated\tregister_pins\tgates\tbanks\tparent\n")
            for name in sorted(layout.clock_buffers):
                buffer = layout.clock_buffers[name]
                fields = (name, buffer.level, buffer.master, buffer.size, buffer.flavour, buffer.port,
                          "yes" if buffer.gated else "no", buffer.registers, buffer.gates, buffer.banks,
                          buffer.parent or buffer.port)
                listing.write("\t".join(str(field) for field in fields) + "\n")
            for name in sorted(name for name, group in layout.group.items() if group == "clock_gate"):
                port, gated_gate, parent = layout.clock_sinks.get(name, ("", False, ""))
                listing.write(f"{name}\tclock_gate\t{layout.masters[name]}\t\t\t{port}\t{'yes' if gated_gate else 'no'}"
                              f"\t\t\t\t{parent or port}\n")
        print(f"clock_network: listing in {arguments.listing}")

    for note in layout.notes[:20]:
        print(f"clock_network: note, {note}")
    if len(layout.notes) > 20:
        print(f"clock_network: {len(layout.notes) - 20} more notes")
    for error in layout.errors[:20]:
        print(f"clock_network: error, {error}")
    if layout.errors:
        print(f"clock_network: FAIL, {len(layout.errors)} grouping errors")
        return 1
    print(f"clock_network: PASS, {len(layout.clock_buffers)} clock buffers placed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"clock_network: FAIL, {error}")
        sys.exit(1)
