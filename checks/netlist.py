"""Flat gate netlists, LEF pins and Liberty functions"""

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        found.append((kind, match.group(kind)))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # bit name: input or output
        self.ranges = {}        # bus name: (msb, lsb)
        self.instances = {}     # instance name: (cell, {pin: [bits, most significant first]})
        self.assigns = []       # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, found):
        self.found = found
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.found[index] if index < len(self.found) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise ValueError("the netlist ends early")
        if value is not None and text != value:
            raise ValueError(f"expected {value!r}, found {text!r} near token {self.at}")
        self.at += 1
        return text

    def identifier(self):
        kind, text = self.peek()
        if kind not in ("name", "escaped"):
            raise ValueError(f"expected a name, found {text!r} near token {self.at}")
        self.at += 1
        return text

    def skip_to(self, mark):
        while self.take() != mark:
            pass


def range_of(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def expression(reader, module):
    """The bits of a connection, most significant first; a constant bit is '1'b0' or '1'b1'."""
    kind, text = reader.peek()
    if text == "{":
        reader.take()
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.take() == "}":
                return bits
    if kind == "number":
        reader.take()
        width, _, digits = text.partition("'")
        base, digits = digits[0].lower(), digits[1:].replace("_", "")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        count = int(width) if width else len(digits)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(count))]
    name = reader.identifier()
    if reader.peek()[1] == "[" and kind == "name":
        reader.take()
        first = int(reader.take())
        if reader.peek()[1] == ":":
            reader.take()
            last = int(reader.take())
            reader.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        reader.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def read_module(path, wanted):
    with open(path) as stream:
        reader = Reader(tokens(stream.read()))
    while reader.peek()[0] is not None:
        if reader.take() != "module":
            continue
        name = reader.identifier()
        if name != wanted:
            reader.skip_to("endmodule")
            continue
        module = Module(name)
        reader.skip_to(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bus = range_of(reader) if reader.peek()[1] == "[" else None
                while True:
                    declared = reader.identifier()
                    if bus:
                        module.ranges[declared] = bus
                    if word != "wire":
                        for bit in module.bits(declared):
                            module.ports[bit] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = word
                if reader.peek()[1] == "#":
                    raise ValueError(f"parameters on {cell} in a gate netlist")
                instance = reader.identifier()
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = expression(reader, module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                module.instances[instance] = (cell, pins)
    raise ValueError(f"module {wanted} not found in {path}")


def lef_pins(path):
    """{macro: {pin: direction}} of a LEF file, with bus bits as 'name[i]'."""
    macros = {}
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                macros[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return macros


def liberty_cells(path):
    """{cell: {pin: (direction, function or None)}} of a Liberty file."""
    cells = {}
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    stack = []
    cell = pin = None
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;', text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = name
                cells[cell] = {}
            elif group == "pin" and cell and len(stack) == 3:
                pin = name
                cells[cell][pin] = ["", None]
        elif match.group(0) == "}":
            group = stack.pop() if stack else None
            if group == "cell":
                cell = None
            elif group == "pin":
                pin = None
        elif cell and pin and len(stack) == 3:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if key == "direction":
                cells[cell][pin][0] = value
            elif key == "function":
                cells[cell][pin][1] = value
    return {name: {pin: tuple(entry) for pin, entry in pins.items()} for name, pins in cells.items()}


class Function:
    """A Liberty function, evaluated on a dict of pin values."""

    def __init__(self, text):
        self.text = text
        self.found = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.at = 0
        self.tree = self.sum()
        if self.at != len(self.found):
            raise ValueError(f"cannot read the function {text!r}")

    def peek(self):
        return self.found[self.at] if self.at < len(self.found) else None

    def sum(self):
        node = self.product()
        while self.peek() in ("+", "|", "^"):
            operator = self.found[self.at]
            self.at += 1
            node = (operator, node, self.product())
        return node

    def product(self):
        node = self.factor()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.at += 1
            node = ("*", node, self.factor())
        return node

    def factor(self):
        word = self.peek()
        self.at += 1
        if word == "!":
            node = ("!", self.factor())
        elif word == "(":
            node = self.sum()
            if self.peek() != ")":
                raise ValueError(f"cannot read the function {self.text!r}")
            self.at += 1
        elif word is None or not re.match(r"[A-Za-z_01]", word):
            raise ValueError(f"cannot read the function {self.text!r}")
        else:
            node = word
        while self.peek() == "'":
            self.at += 1
            node = ("!", node)
        return node

    def inputs(self):
        return sorted({word for word in self.found if re.match(r"[A-Za-z_]", word)})

    def __call__(self, values):
        def walk(node):
            if isinstance(node, str):
                return int(node) if node in ("0", "1") else values[node]
            if node[0] == "!":
                return 1 - walk(node[1])
            left, right = walk(node[1]), walk(node[2])
            return {"+": left | right, "|": left | right, "^": left ^ right, "*": left & right}[node[0]]
        return walk(self.tree)


class Design:
    """Connections of a flat module: each net bit with its drivers and loads."""

    def __init__(self, module, pins_of):
        """pins_of(cell) gives {pin: direction} with bus bits as 'name[i]'."""
        self.module = module
        self.pins_of = pins_of
        self.drivers = defaultdict(list)    # net bit: [(instance, pin bit)]
        self.loads = defaultdict(list)
        self.pin_nets = {}                  # (instance, pin bit): net bit
        self.aliases = defaultdict(set)
        for left, right in module.assigns:
            self.aliases[left].add(right)
            self.aliases[right].add(left)
        for instance, (cell, pins) in module.instances.items():
            directions = pins_of(cell)
            if directions is None:
                raise ValueError(f"no pins known for {cell} of {instance}")
            for pin, bits in pins.items():
                if not bits:
                    continue
                names = self.pin_bits(cell, pin, directions)
                if len(names) != len(bits):
                    raise ValueError(f"{instance}/{pin} has {len(bits)} bits, {cell} has {len(names)}")
                for name, bit in zip(names, bits):
                    direction = directions[name]
                    self.pin_nets[(instance, name)] = bit
                    if bit.startswith("1'b"):
                        continue
                    (self.drivers if direction == "output" else self.loads)[bit].append((instance, name))

    @staticmethod
    def pin_bits(cell, pin, directions):
        if pin in directions:
            return [pin]
        indexes = [int(match.group(1)) for name in directions
                   if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))]
        if not indexes:
            raise ValueError(f"{cell} has no pin {pin}")
        return [f"{pin}[{index}]" for index in sorted(indexes, reverse=True)]

    def cell(self, instance):
        return self.module.instances[instance][0]

    def port(self, net):
        return self.module.ports.get(net)


def clamp_value(function, data, enable):
    """The value that a two-input cell holds while enable is high, if it passes data while enable is low."""
    if set(function.inputs()) != {data, enable}:
        return None
    passes = all(function({data: value, enable: 0}) == value for value in (0, 1))
    held = {function({data: value, enable: 1}) for value in (0, 1)}
    return held.pop() if passes and len(held) == 1 else None


def is_buffer(function):
    """A one-input cell that passes or inverts its input."""
    inputs = function.inputs()
    if len(inputs) != 1:
        return False
    return {function({inputs[0]: value}) for value in (0, 1)} == {0, 1}


def top_design(netlist, top, lef, liberty):
    """The flat top with its kit cells from Liberty and its partitions from their LEF."""
    macros = lef_pins(lef)
    cells = liberty_cells(liberty)

    def pins_of(cell):
        if cell in macros:
            return macros[cell]
        if cell in cells:
            return {pin: direction for pin, (direction, _) in cells[cell].items()}
        return None

    return Design(read_module(netlist, top), pins_of), cells, macros


def write_module(module, path):
    """Write a flat module back as a gate netlist."""
    def name(text):
        return text if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text) else f"\\{text} "

    def bits(connected):
        words = [bit if bit.startswith("1'b") else
                 (bit if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", bit) and bit.split("[")[0] in module.ranges
                  else name(bit)) for bit in connected]
        return words[0] if len(words) == 1 else "{" + ", ".join(words) + "}"

    buses = set(module.ranges)
    ports = sorted({bit.split("[")[0] if bit.split("[")[0] in buses else bit for bit in module.ports})
    nets = set()
    for _, pins in module.instances.values():
        for connected in pins.values():
            nets.update(bit for bit in connected if not bit.startswith("1'b"))
    with open(path, "w") as stream:
        stream.write(f"module {module.name} ({', '.join(name(port) for port in ports)});\n")
        for port in ports:
            first = module.bits(port)[0]
            declared = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in buses else ""
            stream.write(f" {module.ports[first]} {declared}{name(port)};\n")
        for bus in sorted(buses - set(ports)):
            stream.write(f" wire [{module.ranges[bus][0]}:{module.ranges[bus][1]}] {name(bus)};\n")
        for net in sorted(nets):
            if net not in module.ports and not (net.split("[")[0] in buses and "[" in net):
                stream.write(f" wire {name(net)};\n")
        for instance, (cell, pins) in module.instances.items():
            connections = ",\n    ".join(f".{pin}({bits(connected) if connected else ''})" for pin, connected in pins.items())
            stream.write(f" {cell} {name(instance)} ({connections});\n")
        for left, right in module.assigns:
            stream.write(f" assign {bits([left])} = {bits([right])};\n")
        stream.write("endmodule\n")
