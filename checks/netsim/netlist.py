# Netlist reading, edits and probes for the netlist simulations

import re
from collections import Counter

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        # pin name -> (start, end, tokens) of its connection in the text
        self.pins = pins

    def net(self, pin):
        return " ".join(self.pins[pin][2])

    def bits(self, pin, widths):
        return expression_bits(self.pins[pin][2], widths)


class Netlist:
    """One flat module: its ports, wires and cell instances."""

    def __init__(self, text):
        self.text = text
        self.module = None
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.parse()

    def parse(self):
        tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(self.text)
                  if not m.group().startswith(("//", "/*"))]
        statement = []
        for token in tokens:
            if token[0] == "endmodule":
                statement = []
                continue
            if token[0] != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

    def statement(self, tokens):
        words = [t[0] for t in tokens]
        if not words:
            return
        if words[0] == "module":
            self.module = self.module or plain(words[1])
            return
        if words[0] == "assign":
            return
        if words[0] in DECLARATIONS:
            width = 1
            rest = words[1:]
            if len(rest) > 4 and rest[0] == "[" and rest[4] == "]":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            if "=" in rest:
                rest = rest[:rest.index("=")]
            for word in rest:
                if word != ",":
                    if words[0] in ("input", "output", "inout"):
                        self.ports.append((words[0], plain(word), width))
                    self.widths[plain(word)] = width
            return
        if len(words) > 2 and words[2] == "(":
            self.instances[plain(words[1])] = Instance(words[0], plain(words[1]), pin_map(tokens[3:]))

    def outputs(self):
        return [(name, width) for kind, name, width in self.ports if kind == "output"]



def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """A name as it must be written in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def pin_map(tokens):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index][0] == "." and index + 2 < len(tokens) and tokens[index + 2][0] == "(":
            pin = tokens[index + 1][0]
            depth = 0
            start = index + 2
            end = start
            while True:
                word = tokens[end][0]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = tokens[start + 1:end]
            span_start = tokens[start][2]
            span_end = tokens[end][1]
            pins[pin] = (span_start, span_end, [t[0] for t in inner])
            index = end + 1
        else:
            index += 1
    return pins


def expression_bits(words, widths):
    """Bit names of a connection, most significant first."""
    parts = []
    current = []
    for word in words:
        if word in ("{", "}"):
            continue
        if word == ",":
            parts.append(current)
            current = []
        else:
            current.append(word)
    if current:
        parts.append(current)
    bits = []
    for part in parts:
        name = plain(part[0])
        if len(part) == 1:
            width = widths.get(name, 1)
            if width == 1:
                bits.append(name)
            else:
                bits.extend(f"{name}[{i}]" for i in range(width - 1, -1, -1))
        elif len(part) == 4 and part[1] == "[":
            bits.append(f"{name}[{part[2]}]")
        else:
            bits.append(" ".join(part))
    return bits


# Edits of a bad case

def read_edits(path):
    """Lines of 'connect LEVEL INSTANCE PIN NET' and 'bypass LEVEL REGISTER'."""
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "connect" and len(words) == 5:
                edits.append(tuple(words))
            elif words[0] == "bypass" and len(words) == 3:
                edits.append(tuple(words))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return edits


def apply_edits(text, level, edits, log):
    """Apply the edits of one level to a netlist text and return the new text."""
    netlist = Netlist(text)
    changes = []
    for edit in edits:
        if edit[1] != level:
            continue
        if edit[0] == "connect":
            _, _, instance, pin, net = edit
            cell = find_instance(netlist, instance)
            if pin not in cell.pins:
                raise ValueError(f"{instance} has no pin {pin}")
            start, end, _ = cell.pins[pin]
            changes.append((start, end, net + " "))
            log(f"edit: {level} {instance} pin {pin} from {cell.net(pin)} to {net}")
        else:
            register = find_instance(netlist, edit[2])
            if "SCD" not in register.pins or "Q" not in register.pins:
                raise ValueError(f"{edit[2]} is no scan register")
            scan_data = register.pins["SCD"]
            output = register.net("Q")
            followers = [cell for cell in netlist.instances.values()
                         if "SCD" in cell.pins and cell.net("SCD") == output]
            if len(followers) != 1:
                raise ValueError(f"{edit[2]} is followed by {len(followers)} scan registers")
            start, end, _ = followers[0].pins["SCD"]
            changes.append((start, end, " ".join(scan_data[2]) + " "))
            log(f"edit: {level} scan chain bypasses {edit[2]}, {followers[0].name} now shifts from "
                f"{' '.join(scan_data[2])}")
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def find_instance(netlist, name):
    name = plain(name)
    if name not in netlist.instances:
        raise ValueError(f"no instance {name} in module {netlist.module}")
    return netlist.instances[name]


# Probes of the top: plane outputs and their clamps

CLAMP_PINS = {"nor2b": ("Y", 0), "or2": ("X", 1)}


def clamp_cells(top, plane, plane_instances):
    """Every clamp cell of the top with its enable, data and output pins.

    The data pin is the one on a plane output net and the enable is the
    other. Whatever breaks the power intent is returned as findings."""
    plane_nets = {}
    for index, instance in enumerate(plane_instances):
        cell = find_instance(top, instance)
        for port, width in plane.outputs():
            for bit, net in enumerate(reversed(cell.bits(port, top.widths))):
                plane_nets[net] = (index, port, bit)
    clamps = []
    findings = []
    pattern = re.compile(r"u_iso(\d)_(\w+)\.g_bit\[(\d+)\]\.u_cell$")
    for name, cell in top.instances.items():
        match = pattern.match(name)
        if not match:
            continue
        kind = re.sub(r"^sg13g2_|_\d+$", "", cell.cell)
        if kind not in CLAMP_PINS:
            findings.append(f"clamp {name} is a {cell.cell}")
            continue
        output, value = CLAMP_PINS[kind]
        inputs = [pin for pin in cell.pins if pin != output]
        data = [pin for pin in inputs if cell.net(pin) in plane_nets]
        if len(data) != 1:
            findings.append(f"clamp {name} has {len(data)} inputs on a plane output")
            continue
        enable = [pin for pin in inputs if pin != data[0]][0]
        if kind == "nor2b" and data[0] != "B_N":
            findings.append(f"clamp {name} takes the plane output on {data[0]}, not B_N")
        place = plane_nets[cell.net(data[0])]
        if place != (int(match.group(1)), match.group(2), int(match.group(3))):
            findings.append(f"clamp {name} takes u_plane{place[0]}.{place[1]}[{place[2]}]")
        clamps.append({"name": name, "plane": place[0], "port": place[1], "bit": place[2], "enable": enable,
                       "data": data[0], "output": output, "value": value})
    loads = Counter(top.instances[c["name"]].net(c["data"]) for c in clamps)
    for net, count in loads.items():
        if count > 1:
            findings.append(f"plane output net {net} feeds {count} clamps")
    taken = {(c["plane"], c["port"], c["bit"]) for c in clamps}
    for place in plane_nets.values():
        if place not in taken:
            findings.append(f"u_plane{place[0]}.{place[1]}[{place[2]}] reaches no clamp directly")
    clamps.sort(key=lambda c: (c["plane"], c["port"], c["bit"]))
    return clamps, findings


def plane_probes(top, plane, plane_instances, out, scope="dut"):
    """Write the clamp pins and the plane-output forces as bench text."""
    outputs = plane.outputs()
    clamps, findings = clamp_cells(top, plane, plane_instances)
    lines = [f"localparam int CLAMPS = {len(clamps)};",
             f"localparam int PLANE_OUTPUT_BITS = {sum(width for _, width in outputs)};",
             "wire [CLAMPS-1:0] clamp_enable;",
             "wire [CLAMPS-1:0] clamp_data;",
             "wire [CLAMPS-1:0] clamp_output;",
             "logic [CLAMPS-1:0] clamp_value;",
             "int clamp_plane [CLAMPS];",
             "string clamp_name [CLAMPS];",
             ""]
    for index, clamp in enumerate(clamps):
        cell = f"{scope}.{escaped(clamp['name'])}"
        lines.append(f"assign clamp_enable[{index}] = {cell}.{clamp['enable']};")
        lines.append(f"assign clamp_data[{index}] = {cell}.{clamp['data']};")
        lines.append(f"assign clamp_output[{index}] = {cell}.{clamp['output']};")
    lines += ["", "initial begin"]
    for index, clamp in enumerate(clamps):
        lines.append(f"  clamp_value[{index}] = 1'b{clamp['value']}; clamp_plane[{index}] = {clamp['plane']}; "
                     f"clamp_name[{index}] = \"u_plane{clamp['plane']}.{clamp['port']}[{clamp['bit']}]\";")
    lines += ["end", "", "task automatic force_plane_outputs();"]
    for instance in plane_instances:
        for port, width in outputs:
            lines.append(f"  force {scope}.{instance}.{port} = {{{width}{{1'bx}}}};")
    lines += ["endtask", "", "task automatic release_plane_outputs();"]
    for instance in plane_instances:
        for port, _ in outputs:
            lines.append(f"  release {scope}.{instance}.{port};")
    lines.append("endtask")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return clamps, findings


def output_probes(top, out, scope="dut"):
    """Write outputs.svh: functions naming the top outputs with unknown bits."""
    control = re.compile(r"(valid|ready|_flush)$|^pwr_sw_req$|^axi_clk$")
    lines = []
    for function, keep in (("unknown_outputs", lambda name: True),
                           ("unknown_control_outputs", lambda name: bool(control.search(name)))):
        lines.append(f"function automatic string {function}();")
        lines.append("  string text;")
        lines.append("  text = \"\";")
        for name, _ in top.outputs():
            if keep(name):
                lines.append(f"  if ($isunknown({scope}.{name})) text = {{text, \" {name}\"}};")
        lines.append("  return text;")
        lines.append("endfunction")
        lines.append("")
    width = sum(bits for _, bits in top.outputs())
    concatenation = ", ".join(f"{scope}.{name}" for name, _ in top.outputs())
    lines.append(f"wire [{width - 1}:0] top_outputs = {{{concatenation}}};")
    lines.append("")
    names = [name for name, _ in top.outputs() if control.search(name)]
    lines.append(f"localparam int CONTROL_OUTPUTS = {len(names)};")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return names
