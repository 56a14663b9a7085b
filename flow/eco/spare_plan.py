"""Spare cell plan of a metal-only ECO

Finds the nets of the routed netlist that the changed logic needs, by
query, and writes the logic as spare cells of the kit's kinds with their
inputs, for flow/eco/edit.tcl.

    python3 flow/eco/spare_plan.py --netlist final.v --liberty X.lib --level nif_plane --out plan.tcl
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


class Netlist:
    def __init__(self, path, liberty):
        self.functions = read_functions(liberty)
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        print("plan: %d cells read from %s" % (len(self.cells), path))

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def is_register(self, name):
        return re.match(r"sg13g2_s?df", self.master(name)) is not None

    # Register by its name in the synthesized design
    def register(self, name):
        found = [cell for cell in self.cells if cell.lstrip("\\") == name or
                 (cell.lstrip("\\").startswith(name + "$") and self.is_register(cell))]
        if len(found) != 1:
            sys.exit("plan: register %s matches %d cells" % (name, len(found)))
        return found[0]

    def q(self, name):
        return self.pins(self.register(name))["Q"]

    # Cells of a register's D cone, down to registers and ports
    def cone(self, net, depth=12):
        seen = set()
        todo = [(net, 0)]
        while todo:
            current, level = todo.pop()
            source = self.driver.get(current)
            if source is None or source[0] in seen or level > depth:
                continue
            cell = source[0]
            seen.add(cell)
            if self.is_register(cell):
                continue
            for pin, other in self.pins(cell).items():
                if pin not in OUTPUT_PINS:
                    todo.append((other, level + 1))
        return seen

    # Registers that a cell reaches through logic
    def ahead(self, cell, depth=12):
        found = set()
        seen = set()
        todo = [(cell, 0)]
        while todo:
            current, level = todo.pop()
            if current in seen or level > depth:
                continue
            seen.add(current)
            if self.is_register(current):
                found.add(current)
                continue
            for pin, net in self.pins(current).items():
                if pin in OUTPUT_PINS:
                    todo.extend((load, level + 1) for load, load_pin in self.loads.get(net, []))
        return found

    # The last net of the longest chain of delay cells that a net feeds,
    # so that a new load keeps the hold margin that repair gave the net
    def delayed(self, net):
        best = (0, net)
        for cell, pin in self.loads.get(net, []):
            master = self.master(cell)
            if pin == "A" and (master.startswith("sg13g2_dlygate") or
                               (master.startswith("sg13g2_buf") and cell.startswith("hold"))):
                output = self.pins(cell)["X"]
                depth, end = self.delayed(output)
                best = max(best, (depth + 1, end))
        return best


def read_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            depth += (text[index] == "{") - (text[index] == "}")
            index += 1
        body = text[start:index]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
            functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


# Truth tables of every net whose inputs all lie in a small support
def truth_tables(netlist, support):
    width = 1 << len(support)
    mask = (1 << width) - 1
    tables = {}
    for index, net in enumerate(support):
        table = 0
        for row in range(width):
            if (row >> index) & 1:
                table |= 1 << row
        tables[net] = table

    def evaluate(net, depth=0):
        if net in tables:
            return tables[net]
        source = netlist.driver.get(net)
        tables[net] = None
        if source is None or depth > 40:
            return None
        cell, output = source
        master = netlist.master(cell)
        function = netlist.functions.get(master, {}).get(output)
        if function is None or netlist.is_register(cell):
            return None
        values = {}
        for pin, other in netlist.pins(cell).items():
            if pin in OUTPUT_PINS:
                continue
            if re.search(r"\b%s\b" % pin, function):
                value = evaluate(other, depth + 1)
                if value is None:
                    return None
                values[pin] = value
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']",
                            function.replace("!", "~").replace("*", "&").replace("+", "|"))
        tables[net] = eval(expression) & mask
        return tables[net]

    for net in list(netlist.driver):
        evaluate(net)
    return tables, mask


# A net with the given function over a support, preferring one inside
# the cone of a nearby register
def find_function(netlist, support, function, near, label):
    tables, mask = truth_tables(netlist, support)
    columns = {net: tables[net] for net in support}
    target = function(columns, mask) & mask
    found = sorted(net for net, table in tables.items()
                   if table == target and net not in support and netlist.driver.get(net))
    if not found:
        sys.exit("plan: no net computes %s" % label)
    cone = set()
    for register in near:
        cone |= netlist.cone(netlist.pins(netlist.register(register))["D"])
    close = [net for net in found if netlist.driver[net][0] in cone]
    chosen = (close or found)[0]
    print("plan: %s is net %s (%d nets compute it, %d near %s)" %
          (label, chosen, len(found), len(close), " ".join(near)))
    return chosen


def pin_net(netlist, cell, pin):
    return netlist.pins(cell)[pin]


# Plane: VERIFY_ENDS counter and the status read terms
def plan_plane(netlist):
    nets = {}
    rewire = []
    fail = "u_fail.verify_end"
    nets["verify_end"] = netlist.q(fail)
    nets["verify_fail"] = netlist.q("u_fail.verify_fail")

    # reset, read enable and status decode by their function
    port_loads = [cell for cell, pin in netlist.loads.get("rst_n", [])]
    if len(port_loads) != 1:
        sys.exit("plan: the reset port feeds %d cells" % len(port_loads))
    reset = netlist.pins(port_loads[0])["X"]
    nets["reset_low"] = find_function(netlist, [reset], lambda c, m: ~c[reset], [fail], "the plane reset, low")
    valid = netlist.q("u_regs.access_valid")
    write = netlist.q("u_regs.access_write")
    address = [netlist.q("u_regs.access_addr[%d]" % bit) for bit in range(10)]
    answer = ["u_regs.added_rdata[%d]" % bit for bit in (4, 5, 6)]
    nets["read"] = find_function(netlist, [reset, valid, write], lambda c, m: c[reset] & c[valid] & ~c[write],
                                 answer, "a read out of reset")

    def status(c, m):
        value = m
        for bit in range(10):
            value &= c[address[bit]] if (0x103 >> bit) & 1 else ~c[address[bit]]
        return ~value
    nets["not_status"] = find_function(netlist, address, status, ["u_regs.reg_rdata[0]"],
                                       "no PLANE_STATUS address")

    registers = [
        ("ends0", {"D": "gate d0"}, "u_fail.verify_ends[0]"),
        ("ends1", {"D": "gate d1"}, "u_fail.verify_ends[1]"),
    ]
    gates = [
        ("end_low", "sg13g2_inv_1", {"A": "net verify_end"}),
        ("ends0_low", "sg13g2_inv_1", {"A": "register ends0"}),
        ("d0", "sg13g2_a221oi_1", {"A1": "net verify_end", "A2": "register ends0", "B1": "gate end_low",
                                   "B2": "gate ends0_low", "C1": "net reset_low"}),
        ("carry_low", "sg13g2_nand2_1", {"A": "net verify_end", "B": "register ends0"}),
        ("carry", "sg13g2_inv_1", {"A": "gate carry_low"}),
        ("ends1_low", "sg13g2_inv_1", {"A": "register ends1"}),
        ("d1", "sg13g2_a221oi_1", {"A1": "register ends1", "A2": "gate carry", "B1": "gate ends1_low",
                                   "B2": "gate carry_low", "C1": "net reset_low"}),
        ("read_low", "sg13g2_inv_1", {"A": "net read"}),
        ("status_read", "sg13g2_nor2_1", {"A": "gate read_low", "B": "net not_status"}),
    ]
    for bit, source in zip((4, 5, 6), ("register ends0", "register ends1", "net verify_fail")):
        flop = netlist.register("u_regs.added_rdata[%d]" % bit)
        nets["answer%d" % bit] = netlist.pins(flop)["D"]
        gates.append(("answer%d_low" % bit, "sg13g2_a22oi_1",
                      {"A1": "gate status_read", "A2": source, "B1": "net answer%d" % bit,
                       "B2": "net answer%d" % bit}))
        gates.append(("answer%d" % bit, "sg13g2_inv_1", {"A": "gate answer%d_low" % bit}))
        rewire.append((flop, "D", "gate answer%d" % bit))
    return nets, registers, gates, rewire


# Top: CA_ERROR bit 2 and its read term
def plan_top(netlist):
    nets = {}
    rewire = []
    error0 = netlist.register("u_axi_regs.u_reg_file.ca_error_q[0]")
    nets["error_reset"] = pin_net(netlist, error0, "RESET_B")
    hold = netlist.q("u_sequencer.hold_ready_q")
    depth, nets["held"] = netlist.delayed(hold)
    print("plan: held head from %s through %d delay cells" % (hold, depth))
    data = netlist.q("u_axi_regs.u_axi_port.w_data_q[2]")
    depth, nets["data2"] = netlist.delayed(data)
    print("plan: write data bit 2 from %s through %d delay cells" % (data, depth))

    # the write of CA_ERROR: bit 0's clear term is a NAND of the write,
    # the address decode and write data bit 0
    data0 = netlist.q("u_axi_regs.u_axi_port.w_data_q[0]")
    data0_copies = {data0}
    todo = [data0]
    while todo:
        net = todo.pop()
        for cell, pin in netlist.loads.get(net, []):
            if netlist.master(cell).startswith(("sg13g2_dlygate", "sg13g2_buf")):
                copy = netlist.pins(cell)["X"]
                if copy not in data0_copies:
                    data0_copies.add(copy)
                    todo.append(copy)
    clear = [cell for cell in netlist.cone(pin_net(netlist, error0, "D"))
             if netlist.master(cell).startswith("sg13g2_nand3") and
             any(other in data0_copies for other in netlist.pins(cell).values())]
    if len(clear) != 1:
        sys.exit("plan: %d clear terms of CA_ERROR bit 0" % len(clear))
    terms = sorted(other for pin, other in netlist.pins(clear[0]).items()
                   if pin not in OUTPUT_PINS and other not in data0_copies)
    nets["write_a"], nets["write_b"] = terms
    print("plan: CA_ERROR write from %s, terms %s and %s" % (clear[0], terms[0], terms[1]))

    # the read select of CA_ERROR: the input paired with bit 0 in its read
    # term, and the top read enable that a later and-or cell pairs with
    # the terms of bit 0
    response0 = netlist.register("u_axi_regs.u_reg_file.rsp_rdata_q[0]")
    cone = netlist.cone(pin_net(netlist, response0, "D"))
    error_q0 = netlist.q("u_axi_regs.u_reg_file.ca_error_q[0]")
    select = None
    for cell in sorted(cone):
        pins = netlist.pins(cell)
        for pin, other in pins.items():
            if other == error_q0 and re.match(r"[AB][12]$", pin):
                select = (cell, pins[pin[0] + ("2" if pin[1] == "1" else "1")])
    if select is None:
        sys.exit("plan: no read term of CA_ERROR bit 0")
    nets["read_select"] = select[1]
    enable = None
    cell = select[0]
    for step in range(4):
        output = [net for pin, net in netlist.pins(cell).items() if pin in OUTPUT_PINS][0]
        later = [(load, pin) for load, pin in netlist.loads.get(output, []) if load in cone]
        if len(later) != 1:
            break
        cell, pin = later[0]
        if re.match(r"[AB][12]$", pin):
            enable = netlist.pins(cell)[pin[0] + ("2" if pin[1] == "1" else "1")]
            break
    if enable is None:
        sys.exit("plan: no top read enable after the read term of CA_ERROR bit 0")
    nets["read_enable"] = enable
    print("plan: CA_ERROR read select %s in %s, top read enable %s in %s" % (select[1], select[0], enable, cell))

    # the read term of PLANE_READY bit 2 in the response's bit 2, into
    # which the new term is merged
    response2 = netlist.register("u_axi_regs.u_reg_file.rsp_rdata_q[2]")
    ready2 = netlist.q("u_axi_regs.u_reg_file.plane_ready_q[2]")
    term = [cell for cell in netlist.cone(pin_net(netlist, response2, "D"))
            if netlist.master(cell).startswith("sg13g2_nand2") and ready2 in netlist.pins(cell).values()]
    if len(term) != 1:
        sys.exit("plan: %d read terms of PLANE_READY bit 2" % len(term))
    nets["ready_term"] = netlist.pins(term[0])["Y"]
    term_loads = netlist.loads[nets["ready_term"]]
    if len(term_loads) != 1:
        sys.exit("plan: the PLANE_READY term has %d loads" % len(term_loads))
    print("plan: PLANE_READY bit 2 read term %s into %s/%s" % (nets["ready_term"], *term_loads[0]))

    registers = [
        ("held_error", {"D": "gate set", "RESET_B": "net error_reset"}, "u_axi_regs.u_reg_file.ca_error_q[2]"),
    ]
    gates = [
        ("write_low", "sg13g2_nand2_1", {"A": "net write_a", "B": "net write_b"}),
        ("data2_low", "sg13g2_inv_1", {"A": "net data2"}),
        ("set_low", "sg13g2_a221oi_1", {"A1": "register held_error", "A2": "gate write_low",
                                        "B1": "register held_error", "B2": "gate data2_low", "C1": "net held"}),
        ("set", "sg13g2_inv_1", {"A": "gate set_low"}),
        ("read_low", "sg13g2_nand2_1", {"A": "net read_select", "B": "net read_enable"}),
        ("read", "sg13g2_inv_1", {"A": "gate read_low"}),
        ("ready_read", "sg13g2_inv_1", {"A": "net ready_term"}),
        ("read_term", "sg13g2_a221oi_1", {"A1": "gate read", "A2": "register held_error",
                                          "C1": "gate ready_read"}),
    ]
    rewire.append((term_loads[0][0], term_loads[0][1], "gate read_term"))
    return nets, registers, gates, rewire


# Registers that a new register joins in a path: those behind its D
# logic, the new registers among them, and those that its Q reaches
def joined_registers(netlist, nets, registers, gates, rewire, name):
    gate_inputs = {gate: pins for gate, kind, pins in gates}
    register_pins = {register[0]: register[1] for register in registers}
    joined = set()

    def behind(source, seen):
        kind, item = source.split()
        if (kind, item) in seen:
            return
        seen.add((kind, item))
        if kind == "register":
            joined.add("register " + item)
        elif kind == "gate":
            for other in gate_inputs[item].values():
                behind(other, seen)
        else:
            for cell in netlist.cone(nets[item]):
                if netlist.is_register(cell):
                    joined.add(cell)

    behind(register_pins[name]["D"], set())

    # forward through new gates to registers and moved pins
    reached = set()
    todo = ["register " + name]
    while todo:
        source = todo.pop()
        for gate, pins in gate_inputs.items():
            if source in pins.values() and gate not in reached:
                reached.add(gate)
                todo.append("gate " + gate)
        for other, pins in register_pins.items():
            if source in pins.values():
                joined.add("register " + other)
        for cell, pin, moved in rewire:
            if moved == source:
                joined |= netlist.ahead(cell)
    joined.discard("register " + name)
    return sorted(joined)


def tcl_name(name):
    return "{%s}" % name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", required=True, choices=["nif_plane", "nif_top"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.liberty)
    plan = plan_plane if arguments.level == "nif_plane" else plan_top
    nets, registers, gates, rewire = plan(netlist)

    with open(arguments.out, "w") as out:
        out.write("# Spare cell plan of %s, written by flow/eco/spare_plan.py from %s\n\n" %
                  (arguments.level, arguments.netlist))
        out.write("set eco_nets {\n")
        for key in sorted(nets):
            out.write("  %s %s\n" % (key, tcl_name(nets[key])))
        out.write("}\n\n# register: pins, the registers that it joins, and its name in the RTL\n"
                  "set eco_registers {\n")
        for name, pins, reference in registers:
            joined = joined_registers(netlist, nets, registers, gates, rewire, name)
            out.write("  {%s {%s} {%s} {%s}}\n" % (name, " ".join("%s {%s}" % item for item in pins.items()),
                                                   " ".join(tcl_name(item) for item in joined), reference))
        out.write("}\n\n# gate: kind and inputs\nset eco_gates {\n")
        for name, kind, pins in gates:
            out.write("  {%s %s {%s}}\n" % (name, kind, " ".join("%s {%s}" % item for item in pins.items())))
        out.write("}\n\n# cell pins moved to new nets\nset eco_rewire {\n")
        for cell, pin, source in rewire:
            out.write("  {%s %s {%s}}\n" % (tcl_name(cell), pin, source))
        out.write("}\n")
    print("plan: %d registers, %d gates and %d moved pins written to %s" %
          (len(registers), len(gates), len(rewire), arguments.out))


if __name__ == "__main__":
    main()
