"""Gate netlist, Liberty and LEF readers"""

import gzip
import re


class ViewError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Boolean functions of Liberty

class Function:
    """A Liberty function parsed into a tree of ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), names and 0/1"""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in self.TOKEN.finditer(text.strip()):
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol and not symbol.isspace():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ViewError(f"cannot parse the function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "const":
            return value
        if (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise ViewError(f"unbalanced parentheses in '{self.text}'")
            return tree
        raise ViewError(f"unexpected '{value}' in '{self.text}'")

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if isinstance(tree, str):
            return {tree}
        if isinstance(tree, int):
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))

    def evaluate(self, values, tree=None):
        tree = self.tree if tree is None else tree
        if isinstance(tree, str):
            return values[tree]
        if isinstance(tree, int):
            return tree
        if tree[0] == "not":
            return 1 - self.evaluate(values, tree[1])
        left, right = self.evaluate(values, tree[1]), self.evaluate(values, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[tree[0]]

    def verilog(self, rename=None, tree=None):
        tree = self.tree if tree is None else tree
        rename = rename or {}
        if isinstance(tree, str):
            return rename.get(tree, tree)
        if isinstance(tree, int):
            return f"1'b{tree}"
        if tree[0] == "not":
            return f"(~{self.verilog(rename, tree[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
        return f"({self.verilog(rename, tree[1])} {operator} {self.verilog(rename, tree[2])})"


# Liberty

class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.storage = []
        self.gating = None
        self.gate_pins = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def is_sequential(self):
        return bool(self.storage) or self.gating is not None

    @property
    def is_gate(self):
        return self.gating is not None

    def clock_pins(self):
        """The inputs that clock a flop or open a latch"""
        pins = set()
        for storage in self.storage:
            pins |= Function(storage["clock"]).names() & set(self.inputs)
        return sorted(pins)

    def follower(self):
        """For a buffer or inverter: (input, output, inverts), else None"""
        if self.is_sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source, target = self.inputs[0], self.outputs[0]
        function = self.functions.get(target)
        if function is None or function.names() != {source}:
            return None
        low, high = function.evaluate({source: 0}), function.evaluate({source: 1})
        if (low, high) == (0, 1):
            return source, target, False
        if (low, high) == (1, 0):
            return source, target, True
        return None


class Liberty:
    GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        stack = []
        library = None
        cell = None
        with open_text(path) as lines:
            for line in lines:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = self.GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "library":
                        library = name
                    elif kind == "cell" and len(stack) == 2:
                        cell = Cell(name, library)
                        self.cells[name] = cell
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell.storage.append({"kind": kind, "variables": [part.strip() for part in name.split(",")]})
                    elif cell is not None and kind == "bus" and len(stack) == 3:
                        cell.buses[name] = None
                    if "}" in line[group.end():]:
                        stack.pop()
                    continue
                if "{" in line:
                    raise ViewError(f"{path}: cannot read the group '{line.strip()}'")
                attribute = self.ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) >= 3:
                    self.note(cell, stack, attribute.group(1), attribute.group(2).strip())
                elif attribute and cell is not None and len(stack) == 2:
                    if attribute.group(1) == "clock_gating_integrated_cell":
                        cell.gating = attribute.group(2)
                for _ in range(line.count("}")):
                    if not stack:
                        raise ViewError(f"{path}: unbalanced braces")
                    kind, name = stack.pop()
                    if kind == "cell" and not any(level[0] == "cell" for level in stack):
                        cell = None
        if stack:
            raise ViewError(f"{path}: {len(stack)} groups left open at the end")
        if library is None:
            raise ViewError(f"{path}: no library group")

    def note(self, cell, stack, key, value):
        kind, name = stack[2]
        if kind == "pin" and len(stack) == 3:
            if key == "direction":
                cell.pins[name] = value
            elif key == "function":
                cell.functions[name] = Function(value)
            elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if value == "true":
                    cell.gate_pins[key] = name
        elif kind == "bus" and len(stack) == 3 and key == "direction":
            cell.buses[name] = value
        elif kind in ("ff", "latch") and len(stack) == 3:
            storage = cell.storage[-1]
            if key in ("clocked_on", "enable"):
                storage["clock"] = value
            elif key in ("next_state", "data_in"):
                storage["data"] = value
            else:
                storage[key] = value

    def cell(self, name):
        if name not in self.cells:
            raise ViewError(f"cell {name} is in no Liberty file given")
        return self.cells[name]


# LEF classes

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def lef_classes(paths):
    classes = {}
    macro = None
    for path in paths:
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return classes


def lef_sizes(paths):
    """Width and height of every macro, in microns"""
    sizes = {}
    macro = None
    for path in paths:
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise ViewError(f"{path}: cannot read the size of {macro}: '{line.strip()}'")
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def physical_cells(classes):
    """Taps, fill and decap, which carry no logic"""
    return {name for name, kind in classes.items() if kind.startswith(PHYSICAL_CLASSES)}


def macro_cells(classes):
    return {name for name, kind in classes.items() if kind.startswith("BLOCK")}


# Verilog netlist

class Netlist:
    """A flat structural netlist: ports, cell instances with their pins' nets, and assigns joined as one net"""

    TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
                       re.S)

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        with open_text(path) as source:
            self.tokens = self.tokenize(source.read())
        self.position = 0
        self.parse()
        del self.tokens
        self.build_index()

    def tokenize(self, text):
        tokens = []
        for match in self.TOKEN.finditer(text):
            escaped, name, based, number, symbol = match.groups()
            if escaped:
                tokens.append(("id", escaped[1:]))
            elif name:
                tokens.append(("id", name))
            elif based:
                tokens.append(("const", based))
            elif number:
                tokens.append(("num", number))
            elif symbol:
                tokens.append(("sym", symbol))
        return tokens

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ViewError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise ViewError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            kind, word = self.take()
            if word != "module":
                raise ViewError(f"{self.path}: expected a module, found '{word}'")
            modules += 1
            if modules > 1:
                raise ViewError(f"{self.path}: more than one module, the netlist is not flat")
            self.top = self.take()[1]
            while self.take()[1] != ";":
                pass
            while True:
                word = self.peek()
                if word == "endmodule":
                    self.take()
                    break
                if word in ("input", "output", "inout", "wire"):
                    self.declaration()
                elif word == "assign":
                    self.assignment()
                else:
                    self.instance()

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self):
        kind = self.take()[1]
        bits = self.range()
        while True:
            name = self.take()[1]
            self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            if self.take()[1] == ";":
                break

    def expression(self):
        """The bits of an expression, most significant first"""
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            width, value = word.split("'")
            width = int(width)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                text = digits.zfill(width)[-width:]
            elif base == "h":
                text = bin(int(digits, 16))[2:].zfill(width)[-width:]
            elif base == "d":
                text = bin(int(digits))[2:].zfill(width)[-width:]
            else:
                text = bin(int(digits, 8))[2:].zfill(width)[-width:]
            return [f"1'b{bit}" for bit in text]
        if kind != "id":
            raise ViewError(f"{self.path}: unexpected '{word}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        bits = self.widths.get(word)
        if bits:
            msb, lsb = bits
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        return [word]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ViewError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        return bits

    def build_index(self):
        """Net of each pin bit, and the pins on each net"""
        self.loads = {}
        self.connections = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.connections[(name, key)] = net
                    self.loads.setdefault(net, []).append((name, key))

    def net(self, instance, pin):
        return self.connections.get((instance, pin))


class Design:
    """A netlist with its cells' Liberty views: drivers, loads and tracing through buffers and inverters"""

    def __init__(self, netlist, liberty, physical=()):
        self.netlist = netlist
        self.liberty = liberty
        self.physical = set(physical)
        self.drivers = {}
        self.readers = {}
        for port in netlist.port_bits("input"):
            self.drivers.setdefault(netlist.find(port), []).append(("port", port))
        for port in netlist.port_bits("output"):
            self.readers.setdefault(netlist.find(port), []).append(("port", port))
        for (instance, pin), net in netlist.connections.items():
            cell_name = netlist.instances[instance][0]
            if cell_name in self.physical:
                continue
            direction = self.direction(cell_name, pin)
            if direction == "output":
                self.drivers.setdefault(net, []).append((instance, pin))
            elif direction == "input":
                self.readers.setdefault(net, []).append((instance, pin))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise ViewError(f"net {net} has {len(drivers)} drivers: {drivers[:3]}")

    def direction(self, cell_name, pin):
        cell = self.liberty.cell(cell_name)
        if pin in cell.pins:
            return cell.pins[pin]
        bus = pin.split("[")[0]
        if bus in cell.buses:
            return cell.buses[bus]
        raise ViewError(f"pin {pin} of {cell_name} is not in its Liberty view")

    def cell(self, instance):
        return self.liberty.cell(self.netlist.instances[instance][0])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if drivers else None

    def trace_back(self, net, limit=256):
        """Follow a net back through buffers and inverters: (source pin, inversions, path of instances)"""
        inversions = 0
        path = []
        for _ in range(limit):
            driver = self.driver(net)
            if driver is None:
                return None, inversions, path
            instance, pin = driver
            if instance == "port":
                return driver, inversions, path
            follower = self.cell(instance).follower()
            if follower is None:
                return driver, inversions, path
            source, _, inverts = follower
            path.append(instance)
            inversions += int(inverts)
            net = self.netlist.net(instance, source)
            if net is None:
                return driver, inversions, path
        raise ViewError(f"trace from {net} passes more than {limit} buffers")
