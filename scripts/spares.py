"""Spare groups, revision bits, edit lists and the DEF and LEF readers of their checks"""

import fnmatch
import re

from check_layout import read_settings, tcl_list
from netlist import ViewError, open_text

# The database's FIRM comes out as FIXED in DEF, which knows no FIRM
FIRM_STATUS = "FIXED"

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def plain(name):
    return name.replace("\\", "")


# Settings

class SpareRules:
    """The spare mix, its tie cells and the names of the groups and revision bits, from the layout settings"""

    def __init__(self, settings_path):
        settings = read_settings(settings_path)
        for key in ("spare_mix", "spare_tie_low", "spare_tie_high", "spare_pattern", "revision_pattern"):
            if key not in settings:
                raise ViewError(f"{settings_path} sets no {key}")
        words = tcl_list(settings["spare_mix"])
        if not words or len(words) % 2:
            raise ViewError(f"spare_mix of {settings_path} is no list of role and master pairs")
        self.mix = list(zip(words[0::2], words[1::2]))
        roles = [role for role, _ in self.mix]
        if len(set(roles)) != len(roles):
            raise ViewError(f"spare_mix of {settings_path} names a role twice")
        self.ties = {"tie_low": settings["spare_tie_low"], "tie_high": settings["spare_tie_high"]}
        if set(roles) & set(self.ties):
            raise ViewError(f"spare_mix of {settings_path} lists a tie cell as a spare cell")
        self.masters = dict(self.mix)
        self.masters.update(self.ties)
        self.pattern = settings["spare_pattern"]
        if not self.pattern.endswith("*") or any(character in self.pattern[:-1] for character in "*?["):
            raise ViewError(f"spare_pattern '{self.pattern}' is no plain prefix followed by *")
        self.prefix = self.pattern[:-1]
        self.group_name = re.compile(re.escape(self.prefix) + r"(\d+)_(.+)$")
        self.revision = re.compile(settings["revision_pattern"])

    def is_spare(self, name):
        return fnmatch.fnmatchcase(name, self.pattern)

    def split(self, name):
        """Group number and role of a spare cell, or None for a name that breaks the convention"""
        match = self.group_name.match(name)
        if match is None or match.group(2) not in self.masters:
            return None
        return match.group(1), match.group(2)

    def revision_bit(self, name):
        """Bit and kind (low or high) of a revision tie cell, else None"""
        match = self.revision.match(name)
        return (int(match.group(1)), match.group(2)) if match else None

    def low_net(self, number):
        return f"{self.prefix}{number}_low"


# Edit lists of metal revisions

class EditList:
    """The spare cells that a metal revision's edit list uses, and the net that it leaves on each spare pin that it
    connects or disconnects, empty for an open pin. A pin that takes its net from a move gets None, because that net
    is the base's and the edit list does not name it."""

    ARGUMENTS = {"net": 1, "connect": 2, "disconnect": 1, "move": 2, "replace": 2}

    def __init__(self, path, pattern):
        self.path = path
        self.pattern = pattern
        self.used = set()
        self.pins = {}
        self.new_nets = []
        self.moves = []
        self.edits = 0
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] not in self.ARGUMENTS or len(words) != self.ARGUMENTS[words[0]] + 1:
                    raise ViewError(f"{path}:{number} is no edit: '{line.strip()}'")
                self.apply(words[0], [plain(word) for word in words[1:]], f"{path}:{number}")
                self.edits += 1

    def is_spare(self, name):
        return fnmatch.fnmatchcase(name, self.pattern)

    def split_pin(self, text, where):
        instance, _, pin = text.rpartition("/")
        if not instance or not pin:
            raise ViewError(f"{where}: '{text}' is no instance pin")
        return instance, pin

    def apply(self, command, words, where):
        if command == "net":
            self.new_nets.append(words[0])
        elif command == "connect":
            instance, pin = self.split_pin(words[0], where)
            self.note(instance, pin, words[1])
        elif command == "disconnect":
            instance, pin = self.split_pin(words[0], where)
            self.note(instance, pin, "")
        elif command == "move":
            source, target = self.split_pin(words[0], where), self.split_pin(words[1], where)
            self.moves.append((source, target))
            self.note(*source, "")
            self.note(*target, None)
        elif self.is_spare(words[1]):
            self.used.add(words[1])

    def note(self, instance, pin, net):
        if self.is_spare(instance):
            self.used.add(instance)
            self.pins[(instance, pin)] = net


def read_used_spares(path, pattern):
    """The edit list of the layout's metal revision, or None for a base layout without one"""
    if not path:
        return None
    edits = EditList(path, pattern)
    if not edits.edits:
        raise ViewError(f"{path} holds no edit")
    return edits


def tie_value(cell):
    """The constant that a Liberty cell without inputs drives, else None"""
    if cell.inputs or len(cell.outputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0])
    if function is None or not isinstance(function.tree, int):
        return None
    return function.tree


def tied_value(design, net):
    """The constant on a netlist net, through buffers and inverters, or None where a cell or port drives it"""
    if net is None:
        return None
    source, inversions, _ = design.trace_back(net)
    if source is None or source[0] == "port":
        return None
    value = tie_value(design.cell(source[0]))
    return None if value is None else value ^ (inversions % 2)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}
        self.uses = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT" and self.uses[pin] not in
                ("POWER", "GROUND")]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT" and self.uses[pin] not in
                ("POWER", "GROUND")]

    @property
    def is_register(self):
        """A flop, latch or clock gate, which stops a trace through logic"""
        return "CLOCK" in self.uses.values()

    @property
    def is_physical(self):
        return self.kind.startswith(PHYSICAL_CLASSES)

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ViewError(f"{path}: cannot read the size of {master.name}: '{line.strip()}'")
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = None
                    master.uses[pin] = "SIGNAL"
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    master.pins[pin] = words[1]
                elif pin and words[0] == "USE" and len(words) >= 2:
                    master.uses[pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    master = None
    if not masters:
        raise ViewError("the LEF files hold no macros")
    return masters


# DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class DefView:
    """Rows, components and the connections of every net of a DEF, by plain names in database units"""

    PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
    CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")

    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.supply = set()
        self.net_of = {}
        self.regular_nets = 0
        self.row_index = {}
        self.read()
        for bottom, left, right in self.rows:
            self.row_index.setdefault(bottom, []).append((left, right))

    def read(self):
        section = None
        statement = []
        declared = {}
        head_done = False
        with open_text(self.path) as lines:
            for line in lines:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.read_row(words, stripped)
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                        section = words[0]
                        declared[section] = int(words[1])
                        statement = []
                        head_done = False
                    continue
                if stripped == f"END {section}":
                    section = None
                    continue
                if stripped.startswith("- "):
                    statement = [stripped]
                    head_done = False
                elif statement and not head_done:
                    statement.append(stripped)
                elif statement and section in ("NETS", "SPECIALNETS") and "+ USE " in stripped:
                    statement.append(stripped[stripped.index("+ USE "):])
                if not statement:
                    continue
                if section in ("NETS", "SPECIALNETS") and not head_done and " + " in f" {stripped} ":
                    head_done = True
                if stripped.endswith(";"):
                    self.read_statement(section, " ".join(statement))
                    statement = []
        if self.units is None:
            raise ViewError(f"{self.path} has no UNITS")
        if not self.rows:
            raise ViewError(f"{self.path} has no rows")
        if declared.get("COMPONENTS") != len(self.components):
            raise ViewError(f"{self.path} declares {declared.get('COMPONENTS')} components and lists "
                            f"{len(self.components)}")
        if declared.get("NETS") != self.regular_nets:
            raise ViewError(f"{self.path} declares {declared.get('NETS')} nets and lists {self.regular_nets}")

    def read_row(self, words, line):
        # ROW name site x y orient DO count BY 1 STEP step 0
        try:
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
        except (IndexError, ValueError):
            raise ViewError(f"{self.path}: cannot read the row '{line}'")
        self.rows.append((y, x, x + count * step))

    def read_statement(self, section, text):
        words = text.split()
        name = plain(words[1])
        if section == "COMPONENTS":
            placement = self.PLACEMENT.search(text)
            if placement is None or placement.group(1) == "UNPLACED":
                status, x, y, orient = "UNPLACED", None, None, None
            else:
                status, x, y, orient = placement.group(1), int(placement.group(2)), int(placement.group(3)), \
                    placement.group(4)
            self.components[name] = Component(name, words[2], status, x, y, orient)
        else:
            head = text.split(" + ")[0]
            connections = []
            for instance, pin in self.CONNECTION.findall(head):
                if instance != "*":
                    connections.append((plain(instance), plain(pin)))
            use = re.search(r"\+ USE (\w+)", text)
            if section == "SPECIALNETS" or (use and use.group(1) in ("POWER", "GROUND")):
                self.supply.add(name)
            if section == "NETS":
                self.regular_nets += 1
            self.nets.setdefault(name, []).extend(connections)
            for connection in connections:
                if connection in self.net_of and self.net_of[connection] != name:
                    raise ViewError(f"{self.path}: {connection[0]}/{connection[1]} is on {self.net_of[connection]} "
                                    f"and on {name}")
                self.net_of[connection] = name

    def micron(self, value):
        return value / self.units

    def row_at(self, y):
        """The rows whose bottom is at y, as (left, right)"""
        return self.row_index.get(y, [])

    def box(self, component, masters):
        """The component's box in database units, or None if it is not placed"""
        if component.x is None:
            return None
        width, height = masters[component.master].size
        width, height = round(width * self.units), round(height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height


def spare_groups(view, rules):
    """The spare cells of a DEF by group number and role, and the components that carry the prefix but break the
    convention"""
    groups = {}
    stray = []
    for name, component in view.components.items():
        if not rules.is_spare(name):
            continue
        parts = rules.split(name)
        if parts is None:
            stray.append(name)
            continue
        groups.setdefault(parts[0], {})[parts[1]] = component
    return groups, stray


def group_faults(rules, number, cells):
    """Why a group is not complete, as a list of findings"""
    faults = []
    for role, master in list(rules.mix) + list(rules.ties.items()):
        component = cells.get(role)
        if component is None:
            faults.append(f"group {rules.prefix}{number}_ has no {role}")
        elif component.master != master:
            faults.append(f"{component.name} is a {component.master}, not a {master}")
    return faults
