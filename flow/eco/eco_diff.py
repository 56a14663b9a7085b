"""Plan a functional ECO from two synthesized netlists of one design.

The old netlist is the one that the routed database was built from, the new
one comes from the patched RTL. Registers keep their names through
synthesis, gates and nets do not. Each net of both netlists gets a
structural key, the cell kind (drive strength aside) and its input pins'
keys, down to ports, constants and register outputs; buffers pass their
input's key through. A register of the new netlist whose data, reset or
enable pins have other keys than the same register of the old one is
changed, one that the old netlist lacks is new, and one that the new
netlist lacks is removed. The plan brings each changed pin's fan-in cone
from the new netlist, down to the first net whose key the old netlist
also has: the database already holds a driver of that function, and the
plan names the old drivers to look for.

    python3 flow/eco/eco_diff.py --old OLD.v --new NEW.v --lib A.lib ... --top nif_plane --out plan.json

The plan is read by the ECO's database edit (flow/eco/edit.tcl).
"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict


def read_liberty(paths):
    """Pin directions of every cell, its clock pins, and whether it stores."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            functions = {}
            clocks = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth and pin_position < len(body):
                    if body[pin_position] == "{":
                        pin_depth += 1
                    elif body[pin_position] == "}":
                        pin_depth -= 1
                    pin_position += 1
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
                if re.search(r"clock\s*:\s*\"?true", pin_body):
                    clocks.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                if not direction:
                    sys.exit("read_liberty: bus %s of %s has no direction" % (bus.group(1), name))
                pins[bus.group(1)] = direction.group(1)
            storing = bool(re.search(r"\b(ff|latch|ff_bank|memory)\s*\(", body))
            compiled = {}
            if not storing and functions and all(re.fullmatch(r"[\w\s!*+^()]+", f) for f in functions.values()):
                compiled = {pin: compile_function(text) for pin, text in functions.items()}
            cells[name] = {"pins": pins, "clocks": clocks, "storing": storing, "functions": compiled}
    return cells


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path, top):
    """Ports and instances of one flat module: {name: (cell, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        sys.exit("eco_diff: module %s not found in %s" % (top, path))
    body = match.group(1)
    ports = {}
    widths = {}
    instances = {}
    statements = body.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if head:
            names = [net_name(name) for name in re.split(r",(?![^\[]*\])", head.group(5)) if name.strip()]
            for name in names:
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    widths[name] = (high, low)
                if head.group(1) != "wire":
                    ports[name] = head.group(1)
            continue
        if statement.startswith("assign"):
            sys.exit("eco_diff: %s has an assign statement, which the plan does not read: %s" % (path, statement[:80]))
        cell_match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not cell_match:
            if statement.startswith("(") or statement.startswith("module"):
                continue
            sys.exit("eco_diff: unread statement in %s: %s" % (path, statement[:80]))
        cell, name, connections = cell_match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            value = pin.group(2).strip()
            if value == "":
                continue
            if value.startswith("{"):
                # a bus pin, most significant bit first
                bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin.group(1), len(bits) - 1 - position)] = bit
                continue
            pins[pin.group(1)] = net_name(value)
        instances[net_name(name)] = (cell, pins)
    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                port_bits["%s[%d]" % (name, index)] = direction
        else:
            port_bits[name] = direction
    return port_bits, instances


def base_name(instance):
    """A register's name without the suffix that synthesis appends."""
    return instance.split("$")[0]


def family(cell):
    return re.sub(r"_\d+$", "", cell)


SIGNATURE_BITS = 4096
INVERTER = "sg13g2_inv_1"
MATCH_TRIES = 3
MASK = (1 << SIGNATURE_BITS) - 1


def leaf_signature(name):
    """Random values of a port, constant or register output, the same in both netlists."""
    seed = hashlib.sha256(name.encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < SIGNATURE_BITS:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


def compile_function(text):
    """A Liberty function as a Python expression over pin names."""
    if text.strip() == "1":
        return compile("-1", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, top, library):
        self.ports, self.instances = read_netlist(path, top)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name in [n for n, (cell, pins) in self.instances.items() if cell not in library and not pins]:
            del self.instances[name]
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                sys.exit("eco_diff: cell %s of %s is in no Liberty file" % (cell, name))
            directions = library[cell]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit("eco_diff: pin %s of %s is not in the Liberty of %s" % (pin, name, cell))
                if direction == "output":
                    if net in self.driver:
                        sys.exit("eco_diff: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if self.storing(name):
                base = base_name(name)
                if base in self.registers:
                    sys.exit("eco_diff: two registers named %s" % base)
                self.registers[base] = name

    def storing(self, name):
        """Registers and macros, whose outputs are leaves of the cones."""
        cell = self.instances[name][0]
        info = self.library[cell]
        return info["storing"] or (not info["functions"] and "output" in info["pins"].values())

    def is_buffer(self, name):
        return family(self.instances[name][0]) in ("sg13g2_buf", "sg13g2_dlygate4sd3", "sg13g2_dlygate4sd1")

    def value(self, net):
        """The net's values over the random patterns of the leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.match(r"1'b([01])$", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
            elif current not in self.driver:
                self.values[current] = leaf_signature("net:" + current)
            else:
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                if self.storing(name):
                    self.values[current] = leaf_signature("register:%s:%s" % (base_name(name), pin))
                else:
                    inputs = {p: n for p, n in pins.items() if self.library[cell]["pins"].get(p) != "output"}
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    function = self.library[cell]["functions"][pin]
                    values = {p: self.values[n] for p, n in inputs.items()}
                    self.values[current] = eval(function, {}, {"pins": values}) & MASK
            stack.pop()
        return self.values[net]

    def data_pins(self, name):
        cell, pins = self.instances[name]
        info = self.library[cell]
        return {pin: net for pin, net in pins.items()
                if info["pins"].get(pin) != "output" and pin not in info["clocks"]}


class Prover:
    """Proves two nets of the two netlists equal, or one the complement of
    the other, by a SAT solver on their cones with shared leaves."""

    def __init__(self, old, new, command, folder):
        self.designs = {"old": old, "new": new}
        self.command = command
        self.folder = folder
        self.calls = 0
        self.proved = 0
        self.tables = {}

    def table(self, cell, pin, inputs):
        key = (cell, pin, tuple(inputs))
        if key not in self.tables:
            function = self.designs["new"].library[cell]["functions"][pin]
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                rows.append(eval(function, {}, {"pins": values}) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, design, net, variables, clauses, leaves):
        netlist = self.designs[design]
        stack = [net]
        while stack:
            current = stack.pop()
            if (design, current) in variables:
                continue
            constant = re.match(r"1'b([01])$", current)
            driver = netlist.driver.get(current)
            if constant or driver is None or netlist.storing(driver[0]):
                if constant:
                    key = "const"
                elif driver is None:
                    key = "net:" + current
                else:
                    key = "register:%s:%s" % (base_name(driver[0]), driver[1])
                if key not in leaves:
                    leaves[key] = len(variables) + 1
                    variables[("leaf", key)] = leaves[key]
                    if key == "const":
                        clauses.append([-leaves[key]])
                variables[(design, current)] = leaves[key]
                if constant and constant.group(1) == "1":
                    variable = len(variables) + 1
                    variables[(design, current)] = variable
                    clauses.append([variable])
                continue
            variables[(design, current)] = len(variables) + 1
            name, pin = driver
            cell, pins = netlist.instances[name]
            inputs = sorted(p for p in pins if netlist.library[cell]["pins"].get(p) != "output")
            for p in inputs:
                stack.append(pins[p])
            self.pending.append((design, current, cell, pin, [pins[p] for p in inputs], inputs))

    def same(self, new_net, old_net, inverted):
        variables = {}
        clauses = []
        leaves = {}
        self.pending = []
        self.encode("new", new_net, variables, clauses, leaves)
        self.encode("old", old_net, variables, clauses, leaves)
        for design, net, cell, pin, input_nets, input_pins in self.pending:
            output = variables[(design, net)]
            literals = [variables[(design, n)] for n in input_nets]
            for row, value in enumerate(self.table(cell, pin, input_pins)):
                clause = [(-literal if (row >> index) & 1 else literal) for index, literal in enumerate(literals)]
                clause.append(output if value else -output)
                clauses.append(clause)
        # the miter: the nets differ (or agree, for a complement)
        first = variables[("new", new_net)]
        second = variables[("old", old_net)]
        if inverted:
            clauses += [[first, -second], [-first, second]]
        else:
            clauses += [[first, second], [-first, -second]]
        count = len(variables) + 2
        path = os.path.join(self.folder, "miter.cnf")
        with open(path, "w") as handle:
            handle.write("p cnf %d %d\n" % (count, len(clauses)))
            handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        self.calls += 1
        status = subprocess.run(self.command + [path, os.path.join(self.folder, "miter.proof")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
        if status not in (10, 20):
            sys.exit("eco_diff: the SAT solver gave no answer (exit %d) on %s" % (status, path))
        if status == 20:
            self.proved += 1
        return status == 20


def balanced(value):
    """A net whose values are neither almost all 0 nor almost all 1 can be
    told apart from another function by the random patterns alone."""
    ones = bin(value).count("1")
    return SIGNATURE_BITS // 64 <= ones <= SIGNATURE_BITS - SIGNATURE_BITS // 64


def write_netlist(path, top, ports, port_widths, instances):
    """A flat netlist of the old design with the plan's edits."""
    nets = set()
    for cell, pins in instances.values():
        nets.update(pins.values())
    lines = ["module %s(%s);" % (top, ", ".join(sorted(port_widths)))]
    for name, (direction, width) in sorted(port_widths.items()):
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % width if width else "", name))
    port_bits = set(ports)
    for net in sorted(nets):
        if net not in port_bits and not net.startswith("1'b"):
            lines.append("  wire %s ;" % escape(net))
    def text(net):
        return net if net.startswith("1'b") else escape(net)

    for name, (cell, pins) in sorted(instances.items()):
        buses = defaultdict(dict)
        plain = {}
        for pin, net in pins.items():
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit:
                buses[bit.group(1)][int(bit.group(2))] = net
            else:
                plain[pin] = text(net)
        for bus, bits in buses.items():
            plain[bus] = "{" + ", ".join(text(bits[index]) for index in sorted(bits, reverse=True)) + "}"
        connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in sorted(plain.items()))
        lines.append("  %s %s (%s);" % (cell, escape(name), connections))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    bus = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if bus:
        return name
    return "\\" + name + " "


def port_widths(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    widths = {}
    for statement in match.group(1).split(";"):
        head = re.match(r"\s*(input|output|inout)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if head:
            for name in head.group(5).split(","):
                if name.strip():
                    width = (int(head.group(3)), int(head.group(4))) if head.group(2) else None
                    widths[net_name(name)] = (head.group(1), width)
    return widths


def read_components(path):
    """Cell names and masters of a DEF's COMPONENTS section."""
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        sys.exit("eco_diff: no components in %s" % path)
    return components


def tcl_word(text):
    return "{" + text + "}"


def tcl_ref(ref):
    if "net" in ref:
        return "{new %s}" % tcl_word(ref["net"])
    if "const" in ref:
        return "{const %d}" % ref["const"]
    if "port" in ref:
        return "{port %s}" % tcl_word(ref["port"])
    if "register" in ref:
        return "{register %s %s}" % (tcl_word(ref["register"]), ref["pin"])
    if "old" in ref:
        return "{old {%s}}" % " ".join("%s %s" % (tcl_word(c["instance"]), c["pin"]) for c in ref["old"])
    return "{open}"


def write_tcl(path, plan):
    """The plan as Tcl lists, for the database edit."""
    lines = ["# ECO plan, written by flow/eco/eco_diff.py from %s and %s" % (plan["old"], plan["new"])]
    lines.append("set eco_cells {")
    for cell in plan["cells"]:
        pins = " ".join("%s %s" % (pin, tcl_ref(ref)) for pin, ref in sorted(cell["pins"].items()))
        lines.append("  {%s %s {%s}}" % (tcl_word(cell["name"]), cell["master"], pins))
    lines.append("}")
    lines.append("set eco_added {")
    for entry in plan["added_registers"]:
        pins = " ".join("%s %s" % (pin, tcl_ref(ref)) for pin, ref in sorted(entry["pins"].items()))
        lines.append("  {%s %s %s {%s} {%s}}" % (tcl_word(entry["name"]), tcl_word(entry["register"]), entry["master"],
                                                 pins, " ".join(entry["clock"])))
    lines.append("}")
    lines.append("set eco_changed {")
    for entry in plan["changed_registers"]:
        pins = " ".join("%s %s" % (pin, tcl_ref(ref)) for pin, ref in sorted(entry["pins"].items()))
        lines.append("  {%s {%s}}" % (tcl_word(entry["register"]), pins))
    lines.append("}")
    lines.append("set eco_removed {%s}" % " ".join(tcl_word(name) for name in plan["removed_registers"]))
    lines.append("set eco_outputs {")
    for entry in plan["changed_outputs"]:
        lines.append("  {%s %s %s %s}" % (tcl_word(entry["port"]), tcl_word(entry["buffer"]), entry["pin"],
                                         tcl_ref(entry["ref"])))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", help="registers whose next state differs, one a line")
    parser.add_argument("--whole", default="", help="registers whose cones are brought over whole, one a line")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--layout_outputs", nargs="*", default=[],
                        help="outputs that the layout drives its own way, such as scan outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True, help="the old netlist with the edits, for the equivalence check")
    parser.add_argument("--layout", help="the start layout's DEF: old gates are reused only where it still holds them")
    parser.add_argument("--sat", default=os.environ.get("ECO_SAT", ""),
                        help="a SAT solver's command: CNF file and proof file follow, exit 10 or 20")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old, arguments.top, library)
    new = Netlist(arguments.new, arguments.top, library)

    if set(old.ports) != set(new.ports) or any(old.ports[p] != new.ports[p] for p in old.ports):
        sys.exit("eco_diff: the patch changes the ports, which an ECO keeps")

    # registers that the equivalence check found changed, and any whose
    # values already differ on the random patterns
    listed = set()
    listed_outputs = set()
    if arguments.changed:
        for line in open(arguments.changed):
            words = line.split()
            if len(words) == 2 and words[0] == "output":
                listed_outputs.add(words[1])
            elif words:
                listed.add(base_name(words[0]))
    whole = set()
    if arguments.whole:
        whole = {base_name(line.split()[0]) for line in open(arguments.whole) if line.strip()}
    unknown = sorted((listed | whole) - set(new.registers))
    if unknown:
        sys.exit("eco_diff: listed registers not in the new netlist: %s" % ", ".join(unknown[:5]))

    prover = None
    if arguments.sat:
        folder = os.path.dirname(os.path.abspath(arguments.out))
        prover = Prover(old, new, shlex.split(arguments.sat), folder)

    changed = []
    added = []
    for base, name in sorted(new.registers.items()):
        pins = new.data_pins(name)
        if base not in old.registers:
            added.append(name)
            continue
        old_pins = old.data_pins(old.registers[base])
        if not set(pins) <= set(old_pins):
            sys.exit("eco_diff: register %s has other pins in the new netlist" % base)
        differing = [pin for pin in sorted(pins) if new.value(pins[pin]) != old.value(old_pins[pin])]
        if base in listed or base in whole:
            differing = [pin for pin in sorted(pins) if pin in differing or prover is None or
                         not prover.same(pins[pin], old_pins[pin], False)]
            differing = differing or sorted(pins)
        if differing:
            changed.append((name, differing))
    removed = sorted(old.registers[base] for base in old.registers if base not in new.registers)
    changed_outputs = sorted(port for port, direction in new.ports.items()
                             if direction == "output" and (port in listed_outputs or new.value(port) != old.value(port))
                             and not any(fnmatch.fnmatchcase(port, p) for p in arguments.layout_outputs))

    # old nets by their values, drivers other than buffers first
    present = None
    if arguments.layout:
        present = read_components(arguments.layout)
    old_nets = defaultdict(list)
    for net in sorted(old.driver):
        name, pin = old.driver[net]
        if old.storing(name):
            continue
        if present is not None and family(present.get(name, "")) != family(old.instances[name][0]):
            continue
        old_nets[old.value(net)].append((old.is_buffer(name), net))
    for value in old_nets:
        old_nets[value].sort()


    def proved_match(net, value):
        """An old net proved equal to the new one, or to its complement."""
        for inverted, key in ((False, value), (True, MASK ^ value)):
            for _, candidate in old_nets.get(key, [])[:MATCH_TRIES]:
                if prover is None:
                    if not inverted and balanced(value):
                        return candidate, False
                elif prover.same(net, candidate, inverted):
                    return candidate, inverted
        return None, False

    # bring the cones over, down to nets that the old netlist has
    cells = []
    net_refs = {}
    counter = [0]

    def reference(net, reuse):
        if (net, reuse) in net_refs:
            return net_refs[(net, reuse)]
        value = new.value(net)
        ref = None
        constant = re.match(r"1'b([01])$", net)
        if constant:
            ref = {"const": int(constant.group(1))}
        elif net not in new.driver:
            if new.ports.get(net) != "input":
                sys.exit("eco_diff: net %s of the new netlist has no driver" % net)
            ref = {"port": net}
        else:
            name, pin = new.driver[net]
            if new.storing(name):
                ref = {"register": base_name(name), "pin": pin}
            elif value == 0 or value == MASK:
                cell = new.instances[name][0]
                if "tie" in cell:
                    ref = {"const": 1 if value == MASK else 0}
            if ref is None and reuse:
                match, inverted = proved_match(net, value)
                if match is not None:
                    group = old_nets[old.value(match)]
                    equal = [n for _, n in group if n == match] + \
                            [n for _, n in group if n != match and prover is None]
                    ref = {"old": [{"instance": old.driver[n][0], "pin": old.driver[n][1], "net": n}
                                   for n in equal]}
                    if inverted:
                        counter[0] += 1
                        index = counter[0]
                        new_net = "%s_n%d" % (arguments.prefix, index)
                        cells.append({"name": "%s_g%d" % (arguments.prefix, index), "master": INVERTER,
                                      "from": "complement of " + match,
                                      "pins": {"A": ref, "Y": {"net": new_net}}})
                        ref = {"net": new_net}
            if ref is None and new.is_buffer(name):
                cell, pins = new.instances[name]
                inputs = [n for p, n in pins.items() if library[cell]["pins"].get(p) != "output"]
                ref = reference(inputs[0], reuse)
            if ref is None:
                counter[0] += 1
                index = counter[0]
                new_net = "%s_n%d" % (arguments.prefix, index)
                ref = {"net": new_net}
                net_refs[(net, reuse)] = ref
                cell, pins = new.instances[name]
                connections = {}
                for pin_name, pin_net in sorted(pins.items()):
                    if library[cell]["pins"].get(pin_name) == "output":
                        connections[pin_name] = {"net": new_net} if pin_name == pin else {"open": True}
                    else:
                        connections[pin_name] = reference(pin_net, reuse)
                cells.append({"name": "%s_g%d" % (arguments.prefix, index), "master": cell,
                              "from": name, "pins": connections})
        net_refs[(net, reuse)] = ref
        return ref

    plan_changed = []
    for name, pins in changed:
        reuse = base_name(name) not in whole
        plan_changed.append({"register": base_name(name), "new_name": name,
                             "master": new.instances[name][0],
                             "pins": {pin: reference(new.data_pins(name)[pin], reuse) for pin in pins}})
    plan_added = []
    for name in added:
        cell, pins = new.instances[name]
        plan_added.append({"register": base_name(name), "name": name, "master": cell,
                           "pins": {pin: reference(net, base_name(name) not in whole)
                                    for pin, net in sorted(new.data_pins(name).items())},
                           "clock": sorted(library[cell]["clocks"]),
                           "outputs": sorted(p for p in pins if library[cell]["pins"].get(p) == "output")})
    plan_outputs = [{"port": port, "ref": reference(port, True)} for port in changed_outputs]

    # apply the plan to the old netlist, for the equivalence check
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items()}
    registers = dict(old.registers)
    ties = {}

    def net_of(ref):
        if "net" in ref:
            return ref["net"]
        if "const" in ref:
            return "1'b%d" % ref["const"]
        if "port" in ref:
            return ref["port"]
        if "register" in ref:
            owner = registers.get(ref["register"])
            if owner is None:
                sys.exit("eco_diff: register %s is not in the edited netlist" % ref["register"])
            cell, pins = instances[owner]
            if ref["pin"] not in pins:
                pins[ref["pin"]] = "%s_%s_%s" % (arguments.prefix, re.sub(r"\W", "_", ref["register"]), ref["pin"])
            return pins[ref["pin"]]
        return ref["old"][0]["net"]

    for entry in plan_added:
        cell = entry["master"]
        registers[entry["register"]] = entry["name"]
        instances[entry["name"]] = (cell, {})
    for entry in plan_added:
        cell, pins = instances[entry["name"]]
        old_pins = new.instances[entry["name"]][1]
        for pin in entry["clock"]:
            pins[pin] = old_pins[pin]
        for pin in entry["outputs"]:
            pins.setdefault(pin, "%s_%s_%s" % (arguments.prefix, re.sub(r"\W", "_", entry["register"]), pin))
    for entry in cells:
        instances[entry["name"]] = (entry["master"], {})
    for entry in cells:
        pins = instances[entry["name"]][1]
        for pin, ref in entry["pins"].items():
            if "open" not in ref:
                pins[pin] = net_of(ref)
    for entry in plan_added:
        pins = instances[entry["name"]][1]
        for pin, ref in entry["pins"].items():
            pins[pin] = net_of(ref)
    for entry in plan_changed:
        pins = instances[registers[entry["register"]]][1]
        for pin, ref in entry["pins"].items():
            pins[pin] = net_of(ref)
    for name in removed:
        del instances[name]
    # a changed output keeps the layout's port buffer, which takes the new cone
    for entry in plan_outputs:
        port = entry["port"]
        if port not in old.driver or not old.is_buffer(old.driver[port][0]):
            sys.exit("eco_diff: output %s has no port buffer to take its new cone" % port)
        buffer_name = old.driver[port][0]
        cell, pins = instances[buffer_name]
        inputs = [p for p in pins if library[cell]["pins"].get(p) != "output"]
        pins[inputs[0]] = net_of(entry["ref"])
        entry["buffer"] = buffer_name
        entry["pin"] = inputs[0]

    # sweep the old gates that drive nothing any more
    swept = []
    while True:
        read = set()
        for cell, pins in instances.values():
            for pin, net in pins.items():
                if library[cell]["pins"].get(pin) != "output":
                    read.add(net)
        read.update(p for p, d in old.ports.items() if d == "output")
        dead = [name for name, (cell, pins) in instances.items()
                if name in old.instances and not library[cell]["storing"] and library[cell]["functions"]
                and not any(net in read for pin, net in pins.items() if library[cell]["pins"].get(pin) == "output")]
        if not dead:
            break
        for name in dead:
            del instances[name]
        swept.extend(dead)

    write_netlist(arguments.netlist, arguments.top, old.ports, port_widths(arguments.old, arguments.top), instances)

    plan = {
        "top": arguments.top,
        "old": arguments.old,
        "new": arguments.new,
        "changed_registers": plan_changed,
        "added_registers": plan_added,
        "removed_registers": removed,
        "changed_outputs": plan_outputs,
        "cells": cells,
        "swept_in_netlist": sorted(swept),
    }
    with open(arguments.out, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    write_tcl(os.path.splitext(arguments.out)[0] + ".tcl", plan)

    reused = sum(1 for entry in list(net_refs.values()) if "old" in entry)
    if prover:
        print("eco: %d of %d matches proved by the SAT solver" % (prover.proved, prover.calls))
    print("eco: %d registers changed, %d added, %d removed" % (len(plan_changed), len(plan_added), len(removed)))
    print("eco: %d gates from the new netlist, %d nets of the old one reused, %d old gates left without loads"
          % (len(cells), reused, len(swept)))
    for entry in plan_changed:
        print("eco: changed %s on %s%s" % (entry["register"], ", ".join(sorted(entry["pins"])),
                                          " (whole cone)" if entry["register"] in whole else ""))
    for entry in plan_added:
        print("eco: added %s" % entry["register"])
    for name in removed:
        print("eco: removed register %s" % name)
    for entry in plan_outputs:
        print("eco: output %s takes a new cone through %s" % (entry["port"], entry["buffer"]))


if __name__ == "__main__":
    main()
