#!/usr/bin/env python3
# Layout measures by group, unit, kind and repair reason

import argparse
import collections
import hashlib
import json
import math
import os
import re
import statistics
import sys

import cell_kinds

REGISTER_CELLS = r"^sg13g2_(s?df|dl[hl])"
ENABLE_TYPES = re.compile(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_")
XOR_CELLS = re.compile(r"xn?or")
LOOP_DEPTH = 3
TOP_NETS = 10

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNOFF_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                   "placed_cells", "cell_area_um2", "macro_area_um2", "registers", "workload_ns"]

# Count repairs in the layout logs
LOG_CODES = re.compile(r"\[INFO (RSZ-00(27|28|32|34|35|36|37|38|40|42|59)|CTS-0018|GRT-0015)\]")

INSERTED_KINDS = ("tie", "clock", "setup", "hold", "port", "antenna", "spare", "other")
UNIT_KIND_LABELS = {
    "clock": "clock tree buffers (layout)",
    "setup": "setup and design repair (layout)",
    "hold": "hold repair (layout)",
    "tie": "tie cells (layout)",
    "port": "port buffers (layout)",
    "antenna": "antenna diodes (layout)",
    "spare": "spare cells (layout)",
    "other": "cells of no known kind (layout)",
}

# Name repair reasons by instance prefix
REASONS = [
    ("slew", ("load_slew",)),
    ("capacitance", ("max_cap",)),
    ("fanout", ("fanout",)),
    ("wire length", ("max_length", "wire", "repeater")),
    ("setup (rebuffer)", ("rebuffer",)),
    ("setup (remap, split, clone)", ("remap", "split", "gate_clone", "clone")),
    ("hold", ("hold", "scan_delay", "eco_hold")),
    ("spare", ("spare_",)),
    ("tie", ()),
    ("port", ("input", "output", "scan_in_buffer", "scan_out_buffer")),
    ("antenna", ()),
    ("clock tree", ("clkbuf", "clkload", "clkinv", "skew_pad")),
    ("reason not in the name", ()),
]
CLOCK_TREE_NET = re.compile(r"^clkbuf_(?:leaf_\d+_|\d+(?:_\d+)*_(?:_f_)?)(.+)$")


class MeasureError(Exception):
    pass


def fail(message):
    raise MeasureError(message)


def check_file(path):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
    return path


def read_text(path):
    try:
        with open(check_file(path), encoding="utf-8") as handle:
            return handle.read()
    except UnicodeDecodeError as error:
        fail(f"{path}: not text ({error})")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def plain(name):
    return name.replace("\\", "")


def pair(text, option):
    if "=" not in text:
        fail(f"{option} takes NAME=PATH, not {text}")
    name, path = text.split("=", 1)
    return name, path


# Read cell areas and signal pins
class Cell:
    def __init__(self):
        self.area = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cell = cells[macro] = Cell()
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = plain(words[1])
                direction, use = None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                cell.area = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "OUTPUT":
                            cell.outputs.append(pin)
                        elif direction in ("INPUT", "INOUT"):
                            cell.inputs.append(pin)
                    pin = None
                elif words[1] == macro:
                    if cell.area is None:
                        fail(f"{path}: {macro} has no SIZE")
                    macro = None
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


# Read components, ports and nets
def def_section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        return "", 0
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{path}: {name} has no end")
    return text[start.end():end], int(start.group(1))


class Layout:
    def __init__(self, path):
        text = read_text(path)
        body, declared = def_section(text, "COMPONENTS", path)
        self.masters = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
            self.masters[plain(match.group(1))] = match.group(2)
        if not self.masters or len(self.masters) != declared:
            fail(f"{path}: {len(self.masters)} components read where the header declares {declared}")

        body, declared = def_section(text, "PINS", path)
        self.port_direction = {}
        for statement in body.split(";"):
            match = re.search(r"-\s+(\S+)\s.*?\+\s*DIRECTION\s+(\w+)", statement, re.S)
            if match:
                self.port_direction[plain(match.group(1))] = match.group(2)

        body, declared = def_section(text, "NETS", path)
        self.nets = {}
        self.clock_nets = set()
        for statement in body.split(";"):
            head = statement.split("+", 1)[0].split()
            if len(head) < 2 or head[0] != "-":
                continue
            name = plain(head[1])
            links = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
            self.nets[name] = [(plain(inst), plain(pin)) for inst, pin in links]
            if re.search(r"\+\s*USE\s+CLOCK\b", statement):
                self.clock_nets.add(name)
        if len(self.nets) != declared:
            fail(f"{path}: {len(self.nets)} nets read where the header declares {declared}")


def stage_names(path):
    check_file(path)
    return {name for name, _ in cell_kinds.read_components(path)}


# Read the power table strictly
def read_power(path):
    rows = {}
    with open(check_file(path), encoding="utf-8") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}:1: header {'/'.join(header)} where {'/'.join(POWER_COLUMNS)} is expected")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields where {len(POWER_COLUMNS)} are expected: "
                     f"{line.strip()[:80].expandtabs(1)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()[:80].expandtabs(1)}")
            if not name or not cell or not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: an empty name or a power that is not finite")
            if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path}: no figures.power_mw")
    return report


# Format tables and figures
def literal(text):
    return f"``{text}``"


def table(headers, rows, numeric=()):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if column in numeric else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def heading(text, mark):
    return [text, mark * len(text), ""]


class Measure:
    def __init__(self, args):
        self.args = args
        self.base = args.base
        self.read = []

    def shown(self, path):
        if self.base and os.path.abspath(path).startswith(os.path.abspath(self.base) + os.sep):
            return os.path.relpath(os.path.abspath(path), os.path.abspath(self.base))
        return path

    def note_file(self, role, path):
        self.read.append((role, self.shown(path), digest(path)))

    def progress(self, text):
        print(f"measure: {self.args.level}: {text}", flush=True)

    # Read every input first
    def load(self):
        args = self.args
        self.cells = read_lefs(args.lef)
        for path in args.lef:
            self.note_file("LEF", path)

        self.layout = Layout(args.deffile)
        self.note_file("final DEF", args.deffile)
        self.progress(f"{len(self.layout.masters):,} components and {len(self.layout.nets):,} nets "
                      f"in {self.shown(args.deffile)}")

        self.synth_names = set()
        for path in args.synth:
            check_file(path)
            self.synth_names |= cell_kinds.read_synth_names(path)
            self.note_file("synthesized netlist", path)

        self.power = read_power(args.power)
        self.note_file("power table", args.power)
        self.report = read_report(args.report)
        self.note_file("sign-off report", args.report)
        self.progress(f"{len(self.power):,} instances in {self.shown(args.power)}")

        self.partitions = {}
        for text in args.partition:
            master, path = pair(text, "--partition")
            self.partitions[master] = read_report(path)["figures"]
            self.note_file(f"sign-off report of {master}", path)

        self.stages = []
        for text in args.stage:
            label, path = pair(text, "--stage")
            self.stages.append((label, stage_names(path)))
            self.note_file(f"{label} DEF", path)

        self.logs = []
        for text in args.log:
            label, path = pair(text, "--log")
            self.logs.append((label, read_text(path).splitlines()))
            self.note_file(f"{label} log", path)

    # Match power rows to the layout
    def cross_check(self):
        masters = self.layout.masters
        missing = sorted({master for master in masters.values() if master not in self.cells})
        if missing:
            fail(f"no LEF view of {', '.join(missing[:5])}")
        absent = [name for name in masters if name not in self.power]
        extra = [name for name in self.power if name not in masters]
        if absent or extra:
            fail(f"{len(absent)} DEF instances lack power (such as {absent[:3]}) and "
                 f"{len(extra)} power rows name no DEF instance (such as {extra[:3]})")
        differ = [name for name in masters if self.power[name][0] != masters[name]]
        if differ:
            fail(f"{len(differ)} instances have another cell in the power table, such as {differ[0]}")
        for master in self.partitions:
            if master not in masters.values():
                fail(f"no instance of the partition {master}")

    # Sort cells and build the graph
    def classify(self):
        args = self.args
        clamp_pattern = re.compile(args.clamps) if args.clamps else None
        register_pattern = re.compile(args.register_cells)
        self.kind = {}
        self.registers = set()
        for name, master in self.layout.masters.items():
            kind = cell_kinds.kind_of(name, master, self.synth_names, clamp_pattern)
            if kind == "other" and args.eco_prefix:
                if name.startswith(f"{args.eco_prefix}_g"):
                    kind = "logic"
                elif name.startswith(f"{args.eco_prefix}_input_"):
                    kind = "port"
            self.kind[name] = kind
            if register_pattern.search(master):
                self.registers.add(name)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.pin_net = collections.defaultdict(dict)
        self.port_nets = {}
        for net, links in self.layout.nets.items():
            for inst, pin in links:
                if inst == "PIN":
                    self.port_nets[net] = pin
                    if self.layout.port_direction.get(pin) == "INPUT":
                        self.driver[net] = None
                    continue
                cell = self.cells[self.layout.masters.get(inst) or fail(f"net {net} names no instance {inst}")]
                self.pin_net[inst][pin] = net
                if pin in cell.outputs:
                    self.driver[net] = inst
                    self.outputs[inst].append(net)
                elif pin in cell.inputs:
                    self.loads[net].append(inst)
                    self.inputs[inst].append(net)

        # Collect the clock network
        clock_drivers = {self.driver.get(net) for net in self.layout.clock_nets}
        self.clock_cells = set()
        for name in self.layout.masters:
            if name in self.registers or self.kind[name] in ("macro", "physical"):
                continue
            buffers_clock = len(self.inputs[name]) == 1 and self.inputs[name][0] in self.layout.clock_nets
            if self.kind[name] in ("clock", "clock_gate") or name in clock_drivers or buffers_clock:
                self.clock_cells.add(name)

    def inserted(self, name):
        return self.kind.get(name) in INSERTED_KINDS

    # Trace back past inserted cells
    def sources(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = ()
        driver = self.driver.get(net)
        if driver is None:
            found = ()
        elif self.inserted(driver):
            found = tuple(sorted({source for upstream in self.inputs[driver]
                                  for source in self.sources(upstream, memo)}))
        else:
            found = (driver,)
        memo[net] = found
        return found

    # Give every cell a unit
    def attribute_units(self):
        clamp_pattern = re.compile(self.args.clamps) if self.args.clamps else None
        self.unit = {}
        pending = set()
        for name, kind in self.kind.items():
            if kind in INSERTED_KINDS or kind == "physical":
                continue
            match = clamp_pattern.search(name) if clamp_pattern else None
            if match:
                self.unit[name] = match.group(0) + "*"
            elif "." in name:
                self.unit[name] = name.split(".", 1)[0]
            elif kind == "macro" or name in self.registers:
                self.unit[name] = name if kind == "macro" else "(top level)"
            else:
                pending.add(name)
        named = len(self.unit)

        # Spread units back from named cells. Clamps are left out as sinks, because their
        # enable logic would otherwise count as theirs.
        memo = {}
        frontier = sorted(name for name in self.unit if self.kind[name] != "clamp")
        while frontier and pending:
            votes = collections.defaultdict(collections.Counter)
            for inst in frontier:
                for net in self.inputs[inst]:
                    if net in self.layout.clock_nets:
                        continue
                    for source in self.sources(net, memo):
                        if source in pending:
                            votes[source][self.unit[inst]] += 1
            for source, counter in votes.items():
                self.unit[source] = min(counter, key=lambda unit: (-counter[unit], unit))
                pending.discard(source)
            frontier = sorted(votes)
        backward = len(self.unit) - named

        # Spread units forward to the rest
        while pending:
            votes = collections.defaultdict(collections.Counter)
            for inst in pending:
                for net in self.inputs[inst]:
                    for source in self.sources(net, memo):
                        if source in self.unit:
                            votes[inst][self.unit[source]] += 1
            if not votes:
                break
            for inst, counter in votes.items():
                self.unit[inst] = min(counter, key=lambda unit: (-counter[unit], unit))
                pending.discard(inst)
        forward = len(self.unit) - named - backward
        for inst in pending:
            self.unit[inst] = "(top level)"
        self.unit_counts = (named, backward, forward, len(pending))
        self.progress(f"units: {named:,} cells by name, {backward:,} by the cells they feed, "
                      f"{forward:,} by their drivers, {len(pending):,} left at the top level")

    def power_of(self, name):
        master = self.layout.masters[name]
        if master in self.partitions:
            figures = self.partitions[master]
            return [figures.get(key, 0.0) * 1e-3 for key in
                    ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        return self.power[name][1]

    def area_of(self, name):
        return self.cells[self.layout.masters[name]].area

    def group_of(self, name):
        kind = self.kind[name]
        if kind == "physical":
            return "physical"
        if self.layout.masters[name] in self.partitions:
            return "plane"
        if kind == "macro":
            return "bank"
        if name in self.clock_cells:
            return "clock"
        if kind == "clamp":
            return "clamp"
        if name in self.registers:
            return "register"
        return "inserted" if self.inserted(name) else "logic"

    def reason_of(self, name):
        master = self.layout.masters[name]
        if "antennanp" in master:
            return "antenna"
        if master.startswith("sg13g2_tie"):
            return "tie"
        if self.kind[name] == "port":
            return "port"
        for reason, prefixes in REASONS:
            if prefixes and name.startswith(prefixes):
                return reason
        return "reason not in the name"

    # Find the net a repair serves
    def root_net(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.inserted(driver) or len(self.inputs[driver]) != 1:
                return net
            net = self.inputs[driver][0]
        return net

    def driver_label(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return f"port {literal(self.port_nets.get(net, net))}" if net in self.port_nets else "none"
        unit = self.unit.get(driver)
        return literal(driver) + (f" ({literal(unit)})" if unit else "")

    def served(self, name):
        reason = self.reason_of(name)
        if reason == "tie":
            pins = set()
            for net in self.outputs[name]:
                for load in self.loads[net]:
                    for pin, pin_net in self.pin_net[load].items():
                        if pin_net == net:
                            pins.add(f"{self.layout.masters[load]}/{pin}")
            return [("pin", pin) for pin in sorted(pins)]
        if reason.startswith("setup (remap") or len(self.inputs[name]) != 1:
            return []
        if reason == "clock tree":
            match = CLOCK_TREE_NET.match(name)
            return [("tree", match.group(1) if match else self.root_net(self.inputs[name][0]))]
        return [("net", self.root_net(self.inputs[name][0]))]

    # Look for a hold loop
    def holds_through_loop(self, register):
        own = set(self.outputs[register])
        start = self.pin_net[register].get("D")
        if start is None:
            return False
        stack = [(start, 0)]
        depth_seen = {}
        while stack:
            net, depth = stack.pop()
            if net in own:
                if depth > 0:
                    return True
                continue
            if depth_seen.get(net, LOOP_DEPTH + 1) <= depth:
                continue
            depth_seen[net] = depth
            driver = self.driver.get(net)
            if driver is None or driver in self.registers or self.kind[driver] in ("macro", "tie"):
                continue
            if XOR_CELLS.search(self.layout.masters[driver]):
                continue
            step = 0 if len(self.inputs[driver]) == 1 else 1
            if depth + step <= LOOP_DEPTH:
                stack.extend((upstream, depth + step) for upstream in self.inputs[driver])
        return False

    def first_stage(self, name):
        for label, names in self.stages:
            if name in names:
                return label
        return "final"

    def totals(self, names):
        sums = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index, value in enumerate(self.power_of(name)):
                sums[index] += value
        return sums

    def run(self):
        self.load()
        self.cross_check()
        self.classify()
        self.attribute_units()
        lines = []
        lines += heading(f"Measures of {self.args.level}", "=")
        lines += self.intro()
        lines += self.power_groups()
        lines += self.power_units()
        lines += self.kinds()
        lines += self.repairs()
        lines += self.register_table()
        lines += self.quotes()
        lines += self.apart()
        return "\n".join(lines).rstrip() + "\n"

    def intro(self):
        lines = [f"Generated by flow/measure.mk and flow/common/measure.py from the final layout of "
                 f"{self.args.level} and the power of each of its instances at the sign-off workload "
                 f"(typical corner). These files were read:", ""]
        lines += table(["File", "Path", "SHA-256"],
                       [[role, literal(path), path_digest[:12]] for role, path, path_digest in self.read])
        return lines

    def power_groups(self):
        names = list(self.layout.masters)
        total = self.totals(names)[3]
        members = collections.defaultdict(list)
        for name in names:
            members[self.group_of(name)].append(name)

        # Estimate the register clock pins
        idle = collections.defaultdict(list)
        for name in self.registers:
            internal, switching = self.power[name][1][0], self.power[name][1][1]
            if switching == 0.0 and internal > 0.0:
                idle[self.layout.masters[name]].append(internal)
        everyone = [value for values in idle.values() for value in values]
        pin_power = None
        if everyone:
            medians = {master: statistics.median(values) for master, values in idle.items()}
            fallback = statistics.median(everyone)
            pin_power = sum(min(self.power[name][1][0], medians.get(self.layout.masters[name], fallback))
                            for name in self.registers)
            self.idle_medians = medians
            self.idle_count = len(everyone)

        labels = [("clock", "clock network"), ("register", "registers"),
                  ("logic", "combinational logic from synthesis"),
                  ("inserted", "data-path cells inserted by layout"),
                  ("bank", "banks"), ("clamp", "isolation clamps"), ("plane", "planes"),
                  ("physical", "fill and decap")]
        rows = []
        for group, label in labels:
            if group in ("bank", "clamp", "plane", "physical") and not members[group]:
                continue
            sums = self.totals(members[group])
            if group == "physical" and sums[3] == 0.0:
                continue
            rows.append([label, f"{len(members[group]):,}", mw(sums[0]), mw(sums[1]), mw(sums[2]),
                         mw(sums[3]), share(sums[3], total)])
            if group == "register" and pin_power is not None:
                rows.append(["(in registers) clock pins, estimate", "", "", "", "", mw(pin_power),
                             share(pin_power, total)])
        sums = self.totals(names)
        rows.append(["total", f"{len(names):,}", mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), "100.0"])

        signoff = self.report["figures"]["power_mw"]
        if abs(sums[3] * 1e3 - signoff) > 0.001:
            fail(f"power adds up to {sums[3] * 1e3:.4f} mW where the sign-off report gives {signoff:.4f} mW")
        self.summary = {"power_mw": sums[3] * 1e3, "clock_mw": self.totals(members["clock"])[3] * 1e3,
                        "register_mw": self.totals(members["register"])[3] * 1e3,
                        "register_pins_mw": pin_power * 1e3 if pin_power is not None else None}
        self.progress(f"power {sums[3] * 1e3:.4f} mW, sign-off {signoff:.4f} mW")

        lines = heading("Power by group", "-")
        lines += [f"The groups add up to {sums[3] * 1e3:.4f} mW, against the sign-off report's power_mw "
                  f"of {signoff:.4f} mW.", ""]
        lines += table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
                       rows, numeric=(1, 2, 3, 4, 5, 6))
        clock_nets = len(self.layout.clock_nets)
        lines += [f"The clock network holds the clock tree buffers, the clock gates and every other cell "
                  f"that drives one of the {clock_nets:,} nets that the layout marks as clock nets "
                  f"(USE CLOCK) or buffers one, such as a clock multiplexer. Registers hold their clock "
                  f"pins' internal power.", ""]
        if pin_power is not None:
            medians = ", ".join(f"{master} {value * 1e6:.3f} uW" for master, value in sorted(self.idle_medians.items()))
            lines += [f"The clock pins' share is an estimate. Of the {len(self.registers):,} registers, "
                      f"{self.idle_count:,} kept their output still through the window (switching power 0), "
                      f"so their internal power is taken to be that of the clock pin. Each register is "
                      f"counted with its own internal power, capped at the median of such registers of its "
                      f"cell ({medians}).", ""]
        else:
            lines += ["No register held its output still through the window, so the clock pins' share "
                      "is not estimated.", ""]
        figures = self.report["figures"]
        compare = []
        combinational = sum(self.totals(members[group])[3] for group in ("logic", "inserted", "clamp"))
        macros = sum(self.totals(members[group])[3] for group in ("bank", "plane"))
        for label, key, value in [("clock network", "clock_power_mw", self.summary["clock_mw"]),
                                  ("registers", "sequential_power_mw", self.summary["register_mw"]),
                                  ("logic, inserted cells and clamps", "combinational_power_mw", combinational * 1e3),
                                  ("banks and planes", "macro_power_mw", macros * 1e3)]:
            if key in figures:
                compare.append([label, f"{value:,.3f}", key, f"{figures[key]:,.3f}"])
        if compare:
            lines += ["Against the sign-off report's own groups:", ""]
            lines += table(["Group", "Here mW", "Sign-off figure", "mW"], compare, numeric=(1, 3))
        return lines

    def power_units(self):
        names = [name for name in self.layout.masters if self.kind[name] != "physical"]
        total = self.totals(names)[3]
        units = collections.defaultdict(list)
        for name in names:
            units[self.unit.get(name) or UNIT_KIND_LABELS[self.kind[name]]].append(name)
        rows = []
        layout_rows = []
        macros = []
        for unit, members in units.items():
            cells = [name for name in members if self.kind[name] != "macro"]
            registers = sum(1 for name in members if name in self.registers)
            power = self.totals(members)[3]
            row = [literal(unit) if unit not in UNIT_KIND_LABELS.values() else unit, f"{len(cells):,}",
                   f"{sum(self.area_of(name) for name in cells):,.0f}", f"{registers:,}", mw(power),
                   share(power, total)]
            (layout_rows if unit in UNIT_KIND_LABELS.values() else rows).append((power, row))
            for name in members:
                if self.kind[name] == "macro":
                    macros.append((unit, name))
        rows = [row for _, row in sorted(rows, key=lambda item: (-item[0], item[1][0]))]
        rows += [row for _, row in sorted(layout_rows, key=lambda item: -item[0])]
        cells = [name for name in names if self.kind[name] != "macro"]
        rows.append(["total", f"{len(cells):,}", f"{sum(self.area_of(name) for name in cells):,.0f}",
                     f"{len(self.registers):,}", mw(total), "100.0"])
        named, backward, forward, left = self.unit_counts
        lines = heading("Power, cells and area by unit", "-")
        lines += [f"A unit is the first part of an instance's name. Synthesis flattens the design, so "
                  f"its combinational cells carry no unit in their names: each of them is given the unit "
                  f"of the nearest cells that it feeds, by majority ({backward:,} cells), and a cell that "
                  f"feeds only ports{' or isolation clamps' if self.args.clamps else ''} takes the unit of "
                  f"its drivers ({forward:,} cells)"
                  + (f", which leaves {left:,} at the top level" if left else "") + ". Cells that layout "
                  "inserted keep a line of their own for each kind. Cells and area count standard cells, "
                  "and the power of a unit includes its macros.", ""]
        lines += table(["Unit", "Cells", "Area um2", "Registers", "Power mW", "Share %"], rows,
                       numeric=(1, 2, 3, 4, 5))
        if macros:
            text = ", ".join(f"{literal(name)} ({mw(self.power_of(name)[3])} mW)" for _, name in sorted(macros))
            lines += [f"Macros within units: {text}.", ""]
        return lines

    def kinds(self):
        count = collections.Counter()
        area = collections.Counter()
        power = collections.Counter()
        for name, kind in self.kind.items():
            count[kind] += 1
            area[kind] += self.area_of(name)
            power[kind] += self.power_of(name)[3]
        rows = []
        for kind, label in cell_kinds.KINDS + [("other", "cells of no known kind")]:
            if kind == "other" and not count[kind]:
                continue
            rows.append([label, f"{count[kind]:,}", f"{area[kind]:,.0f}", mw(power[kind])])
        placed = [kind for kind, _ in cell_kinds.KINDS if kind != "macro"] + ["other"]
        placed_count = sum(count[kind] for kind in placed)
        placed_area = sum(area[kind] for kind in placed)
        rows.append(["placed standard cells", f"{placed_count:,}", f"{placed_area:,.0f}",
                     mw(sum(power[kind] for kind in placed))])
        rows.append(["fill and decap (not counted)", f"{count['physical']:,}", f"{area['physical']:,.0f}",
                     mw(power["physical"])])
        self.summary.update({"placed_cells": placed_count, "cell_area_um2": placed_area,
                             "registers": len(self.registers),
                             "inserted_cells": sum(count[kind] for kind in INSERTED_KINDS),
                             "inserted_area_um2": sum(area[kind] for kind in INSERTED_KINDS)})
        figures = self.report["figures"]
        lines = heading("Cells by kind", "-")
        lines += ["Kinds are those of flow/common/cell_kinds.py"
                  + (f", with the ECO's gates ({literal(self.args.eco_prefix + '_g*')}) counted as logic "
                     f"from synthesis and its port buffers ({literal(self.args.eco_prefix + '_input_*')}) "
                     f"as port buffers" if self.args.eco_prefix else "") + ".", ""]
        lines += table(["Kind", "Cells", "Area um2", "Power mW"], rows, numeric=(1, 2, 3))
        if "placed_cells" in figures and "cell_area_um2" in figures:
            lines += [f"The sign-off report gives placed_cells {figures['placed_cells']:,} and cell_area_um2 "
                      f"{figures['cell_area_um2']:,.3f}, against {placed_count:,} and {placed_area:,.3f} here.", ""]
        if count["other"]:
            examples = [name for name, kind in self.kind.items() if kind == "other"][:5]
            lines += [f"Cells of no known kind, such as: {', '.join(literal(name) for name in examples)}.", ""]
        return lines

    def repairs(self):
        names = [name for name in self.layout.masters if self.inserted(name)]
        by_reason = collections.defaultdict(list)
        for name in names:
            by_reason[self.reason_of(name)].append(name)
        total = self.totals(list(self.layout.masters))[3]
        self.reason_counts = {reason: len(members) for reason, members in by_reason.items()}

        rows = []
        for reason, _ in REASONS:
            members = by_reason.get(reason, [])
            if not members and reason == "reason not in the name":
                continue
            if reason == "tie":
                patterns = collections.Counter(self.layout.masters[name] for name in members)
            else:
                patterns = collections.Counter(re.sub(r"\d+", "N", name.split(".")[0]) for name in members)
            shown = ", ".join(literal(pattern) for pattern, _ in patterns.most_common(3)) or "none"
            if len(patterns) > 3:
                shown += f" and {len(patterns) - 3} more"
            power = self.totals(members)[3]
            rows.append([reason, shown, f"{len(members):,}", f"{sum(self.area_of(name) for name in members):,.0f}",
                         mw(power), share(power, total)])
        rows.append(["total", "", f"{len(names):,}", f"{sum(self.area_of(name) for name in names):,.0f}",
                     mw(self.totals(names)[3]), share(self.totals(names)[3], total)])
        lines = heading("Cells inserted by layout, by reason", "-")
        lines += ["The reason is read from the instance name that each repair gives its cells, and from "
                  "the cell itself for tie cells and antenna diodes. Names show at most three patterns, "
                  "with digits as N.", ""]
        lines += table(["Reason", "Names", "Cells", "Area um2", "Power mW", "Share %"], rows,
                       numeric=(2, 3, 4, 5))

        # Count cells by first stage
        if self.stages:
            labels = [label for label, _ in self.stages] + ["final"]
            counts = collections.defaultdict(collections.Counter)
            for name in names:
                counts[self.reason_of(name)][self.first_stage(name)] += 1
            used = [label for label in labels if any(counts[reason][label] for reason in counts)]
            stage_rows = []
            for reason, _ in REASONS:
                if reason in counts:
                    stage_rows.append([reason] + [f"{counts[reason][label]:,}" for label in used])
            lines += ["Each cell of the final layout is counted at the first layout stage whose DEF "
                      "holds it.", ""]
            lines += table(["Reason"] + used, stage_rows, numeric=tuple(range(1, len(used) + 1)))

        # Rank nets by cells taken
        net_rows = []
        skipped = collections.Counter()
        for reason, _ in REASONS:
            tally = collections.Counter()
            for name in by_reason.get(reason, []):
                served = self.served(name)
                if not served:
                    skipped[reason] += 1
                for item in served:
                    tally[item] += 1
            for (what, key), cells in sorted(tally.items(), key=lambda item: (-item[1], item[0][1]))[:TOP_NETS]:
                if what == "net":
                    label, driver = literal(key), self.driver_label(key)
                elif what == "tree":
                    label, driver = literal(key), "clock tree"
                else:
                    label, driver = literal(key), "tied pin"
                net_rows.append([reason, label, driver, f"{cells:,}"])
        lines += [f"The nets that took most cells, at most {TOP_NETS} for each reason. A buffer, inverter, "
                  "delay cell or diode is counted on the net that its input sits on, traced back through "
                  "the cells that layout inserted ahead of it to the cell of synthesis or the port that "
                  "drives it. A clock tree buffer is counted on the net whose tree it belongs to, as its "
                  "name gives it. A tie cell is counted once for each kind of pin that it ties.", ""]
        lines += table(["Reason", "Net, tree or pin", "Driver", "Cells"], net_rows, numeric=(3,))
        if skipped:
            lines += [f"Cells that rebuild cones of logic serve no one net and are not counted by net: "
                      f"{', '.join(f'{count:,} for {reason}' for reason, count in skipped.items())}.", ""]

        quoted = []
        for label, log in self.logs:
            quoted += [f"{label}: {line.strip()}" for line in log if LOG_CODES.search(line)]
        if quoted:
            lines += ["The layout logs count the same repairs as they are made:", ""]
            lines += ["::", ""] + [f"    {line}" for line in quoted] + [""]
        return lines

    def register_table(self):
        rows = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0])
        for name in self.registers:
            row = rows[self.unit.get(name, "(top level)")]
            enable = bool(ENABLE_TYPES.search(name))
            loop = self.holds_through_loop(name)
            row[0] += 1
            row[1] += enable
            row[2] += loop
            row[3] += enable and loop
            row[4] += self.power_of(name)[3]
        ordered = sorted(rows.items(), key=lambda item: (-item[1][0], item[0]))
        table_rows = [[literal(unit), f"{row[0]:,}", f"{row[1]:,}", f"{row[2]:,}", f"{row[3]:,}",
                       share(row[2], row[0]), mw(row[4])] for unit, row in ordered]
        sums = [sum(row[index] for row in rows.values()) for index in range(5)]
        table_rows.append(["total", f"{sums[0]:,}", f"{sums[1]:,}", f"{sums[2]:,}", f"{sums[3]:,}",
                           share(sums[2], sums[0]), mw(sums[4])])
        self.summary.update({"loop_registers": sums[2], "enable_registers": sums[1]})
        lines = heading("Registers by unit", "-")
        lines += [f"A register holds through a loop where its D input reaches its own output through at "
                  f"least one and at most {LOOP_DEPTH} cells of more than one input in the layout's "
                  f"netlist, buffers and inverters not counted, and not through an exclusive OR (as in a "
                  f"counter). This is a "
                  f"rough count of the feedback multiplexers. Synthesis also names each register by the "
                  f"type that it was inferred as, and the types with an enable "
                  f"({literal('$_DFFE_')}, {literal('$_SDFFE_')}, {literal('$_SDFFCE_')}) are counted "
                  f"beside it.", ""]
        lines += table(["Unit", "Registers", "Enable in name", "Loop", "Both", "Loop %", "Power mW"],
                       table_rows, numeric=(1, 2, 3, 4, 5, 6))
        return lines

    def quotes(self):
        figures = self.report["figures"]
        lines = heading("Sign-off figures", "-")
        lines += [f"From {literal(self.shown(self.args.report))}:", "", "::", ""]
        for key in SIGNOFF_FIGURES:
            if key in figures:
                lines.append(f"    {key}: {figures[key]}")
        for master, partition in self.partitions.items():
            lines.append(f"    {master} power_mw (its own run): {partition.get('power_mw')}")
        return lines + [""]

    def apart(self):
        counts = self.reason_counts
        found = collections.Counter()
        for _, log in self.logs:
            for line in log:
                match = re.search(r"\[INFO RSZ-003([4-7])\] Found (\d+)", line)
                if match:
                    found[match.group(1)] += int(match.group(2))
        lines = heading("What the names do not tell apart", "-")
        items = []
        if counts.get("setup (rebuffer)"):
            items.append(f"The {counts['setup (rebuffer)']:,} cells named {literal('rebuffer*')} come from "
                         "two steps: the setup repair, and the repair of slew, capacitance and fanout that "
                         "timing-driven global placement runs and keeps. The stage table separates them only "
                         "where a stage runs one of the two, and no name tells slew from capacitance from "
                         "fanout among them.")
        if found:
            items.append(f"The design repair's logs count {found['4']:,} slew, {found['6']:,} capacitance, "
                         f"{found['5']:,} fanout and {found['7']:,} long-wire violations, against "
                         f"{counts.get('slew', 0):,}, {counts.get('capacitance', 0):,}, "
                         f"{counts.get('fanout', 0):,} and {counts.get('wire length', 0):,} cells named for "
                         "them. A violation can be mended by sizing the driver rather than by a buffer, and "
                         "a buffer's name gives one reason even where its net broke several limits, so the "
                         "names do not tell how many cells each limit took.")
        if counts.get("tie"):
            items.append("Tie cells are named after one of their loads. The repair first gives each "
                         "constant pin its own tie cell and then merges them up to the fanout limit, so "
                         "the count is what was left after the merge.")
        if counts.get("reason not in the name"):
            items.append(f"{counts['reason not in the name']:,} cells carry no known repair name.")
        items.append("The clock pins' share of the registers' power is an estimate (Power by group). "
                     "Cell power is at the typical corner, from a workload simulated without cell delays, "
                     "so glitches are left out.")
        for item in items:
            lines += [f"- {item}"]
        return lines + [""]


def level_command(args):
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    measure = Measure(args)
    text = measure.run()
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write(text)
    summary = dict(measure.summary, level=args.level, repair_reasons=measure.reason_counts)
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    measure.progress(f"wrote {args.out}")


def record_command(args):
    if os.path.exists(args.out):
        os.remove(args.out)
    levels = []
    for path in args.reports:
        summary_path = os.path.splitext(path)[0] + ".json"
        levels.append((read_text(path), json.loads(read_text(summary_path))))
    title = f"{args.run}: {args.title} by power group, unit, cell kind and repair reason"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [f"Generated by ``make measure`` (flow/measure.mk) and flow/common/measure.py from the build of "
              f"commit {args.commit}. Every path below is relative to that build's folder. Each level was "
              f"measured from its final DEF, its synthesized netlist, the kit's LEF views and the power "
              f"table of its sign-off run, and each power figure adds up to the sign-off report's "
              f"power_mw within 0.001 mW.", ""]
    rows = []
    for _, summary in levels:
        pins = summary.get("register_pins_mw")
        rows.append([summary["level"], f"{summary['power_mw']:,.3f}", f"{summary['clock_mw']:,.3f}",
                     f"{summary['register_mw']:,.3f}", f"{pins:,.3f}" if pins is not None else "n/a",
                     f"{summary['cell_area_um2']:,.0f}", f"{summary['placed_cells']:,}",
                     f"{summary['inserted_cells']:,}", f"{summary['registers']:,}",
                     f"{summary['loop_registers']:,}"])
    lines += table(["Level", "Power mW", "Clock mW", "Registers mW", "Clock pins mW", "Cell area um2",
                    "Cells", "Inserted", "Registers", "Loop"], rows, numeric=tuple(range(1, 10)))
    lines += ["Power is at the sign-off workload at the typical corner. The top's power holds its four "
              "planes, each counted with the power of the plane's own run. Clock pins are the registers' "
              "estimated share (within Registers), Inserted counts the cells that layout added, and Loop "
              "the registers that hold through a loop from their own output.", ""]
    for text, _ in levels:
        lines += [text.rstrip(), ""]
    if args.bad:
        lines += heading("Bad inputs", "=")
        lines += ["The measure stops with an error, and writes no report, on each of these inputs "
                  "(``make measure-bad``):", "", "::", ""]
        lines += [f"    {line}" for line in read_text(args.bad).splitlines() if line.strip()] + [""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as record:
        record.write("\n".join(lines).rstrip() + "\n")
    print(f"measure: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level")
    level.add_argument("--level", required=True)
    level.add_argument("--def", dest="deffile", required=True)
    level.add_argument("--synth", nargs="+", required=True)
    level.add_argument("--lef", nargs="+", required=True)
    level.add_argument("--power", required=True)
    level.add_argument("--report", required=True)
    level.add_argument("--partition", action="append", default=[], metavar="MASTER=REPORT")
    level.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF")
    level.add_argument("--log", action="append", default=[], metavar="LABEL=LOG")
    level.add_argument("--clamps", default="")
    level.add_argument("--eco-prefix", default="")
    level.add_argument("--register-cells", default=REGISTER_CELLS)
    level.add_argument("--base", default="")
    level.add_argument("--out", required=True)

    record = commands.add_parser("record")
    record.add_argument("--run", required=True)
    record.add_argument("--title", required=True)
    record.add_argument("--commit", required=True)
    record.add_argument("--bad", default="")
    record.add_argument("--out", required=True)
    record.add_argument("reports", nargs="+")

    args = parser.parse_args()
    try:
        if args.command == "level":
            level_command(args)
        else:
            record_command(args)
    except MeasureError as error:
        print(f"measure: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
