"""Isolation strategies of the UPF against the top netlist"""

import argparse
import json
import os
import re
import shlex
import subprocess
from collections import defaultdict

import netlist
from verdict import Verdict, progress

HIGH_PORTS = {"sts_idle"}


def examples(faults, count=3):
    shown = "; ".join(faults[:count])
    return shown + (f"; and {len(faults) - count} more" if len(faults) > count else "")


def read_records(reader, upf, records):
    """Run the UPF through the Tcl reader; the records, or the reader's own words on failure."""
    if os.path.exists(records):
        os.remove(records)
    environment = dict(os.environ, CHECK_UPF=upf, CHECK_UPF_RECORDS=records)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "upf_records.tcl")
    result = subprocess.run(shlex.split(reader) + [script], env=environment, capture_output=True, text=True)
    said = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not os.path.exists(records):
        return None, said
    with open(records) as stream:
        return [json.loads(line) for line in stream], said


class Strategy:
    def __init__(self, record):
        words = record["words"]
        self.scope = record["scope"]
        self.name = self.single(words[0]) if words else ""
        self.options = {}
        index = 1
        while index < len(words):
            word = self.single(words[index])
            if word and word.startswith("-") and index + 1 < len(words):
                self.options[word] = words[index + 1]
                index += 2
            else:
                self.options[word] = None
                index += 1

    @staticmethod
    def single(word):
        return word[0][0] if len(word) == 1 and len(word[0]) == 1 else None

    def value(self, option):
        word = self.options.get(option)
        return self.single(word) if word is not None else None

    def names(self, option):
        word = self.options.get(option) or []
        return ["/".join(part for part in [self.scope, item[0]] if part) if len(item) == 1 else None for item in word]

    def pairs(self, option):
        word = self.options.get(option) or []
        return [tuple(item) if len(item) == 2 else None for item in word]


def module_sources(files):
    """{module: text} of the RTL files."""
    modules = {}
    for path in files:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            modules[match.group(1)] = match.group(2)
    return modules


def resolve_signal(signal, top, modules, cells):
    """The flat instance name of the kit cell that drives a hierarchical RTL signal, or an error text."""
    *path, net = signal.split("/")
    module = top
    for instance in path:
        found = re.search(r"\b(\w+)\s*(?:#\s*\(.*?\)\s*)?\b" + re.escape(instance) + r"\s*\(", modules.get(module, ""), re.DOTALL)
        if not found or found.group(1) not in modules:
            return None, f"no instance {instance} in module {module}"
        module = found.group(1)
    wanted = net.replace(" ", "")
    drivers = []
    for match in re.finditer(r"\b(\w+)\s+(\w+)\s*\((\s*\..*?)\)\s*;", modules[module], re.DOTALL):
        cell, instance, connections = match.groups()
        if cell not in cells:
            continue
        for pin, connected in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if connected.replace(" ", "") == wanted and cells[cell].get(pin, ("",))[0] == "output":
                drivers.append(".".join(path + [instance]))
    if len(drivers) != 1:
        return None, f"{signal} is driven by {len(drivers)} kit cells in module {module}, not one"
    return drivers[0], None


def enable_root(design, cells, instance, pin):
    """The first driver behind buffers and inverters, and whether an odd number of inverters lies between."""
    net = design.pin_nets.get((instance, pin))
    inverted = False
    for _ in range(200):
        if net is None or net.startswith("1'b"):
            return None, inverted, f"{instance}/{pin} is tied or open"
        drivers = design.drivers.get(net, [])
        if not drivers:
            return (f"port {net}" if design.port(net) else None), inverted, f"net {net} has no driver"
        if len(drivers) > 1:
            return None, inverted, f"net {net} has {len(drivers)} drivers"
        driver, output = drivers[0]
        function = cells.get(design.cell(driver), {}).get(output, ("", None))[1]
        if not function:
            return driver, inverted, None
        function = netlist.Function(function)
        if not netlist.is_buffer(function):
            return driver, inverted, None
        source = function.inputs()[0]
        inverted ^= function({source: 0}) == 1
        net = design.pin_nets.get((driver, source))
    return None, inverted, f"no driver within 200 buffers of {instance}/{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--reader", required=True, help="command that runs a Tcl script, such as 'openroad -exit'")
    parser.add_argument("--records", required=True, help="scratch file for the UPF records")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design file with the top's name and RTL files")
    parser.add_argument("--plane-lef", required=True)
    parser.add_argument("--plane-cell", default="nif_plane")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--planes", type=int, default=4)
    arguments = parser.parse_args()

    verdict = Verdict("upf clamps")
    progress(f"upf: running {arguments.upf}")
    records, said = read_records(arguments.reader, arguments.upf, arguments.records)
    if records is None:
        for line in said[-16:]:
            print(f"  {line}")
        reason = next((line[len("upf: "):] for line in said
                       if line.startswith("upf: ") and not line.startswith("upf: reading")), "no reason given")
        verdict.stop(f"{arguments.upf} does not run as Tcl with UPF commands ({reason})")
    verdict.item("read", True, f"{len(records)} UPF commands in {arguments.upf} and the files that it loads")

    with open(arguments.design) as stream:
        design_file = json.load(stream)
    top = design_file["top"]
    progress(f"upf: reading {arguments.netlist}")
    try:
        design, cells, macros = netlist.top_design(arguments.netlist, top, arguments.plane_lef, arguments.liberty)
        modules = module_sources(design_file["files"])
    except (OSError, ValueError, KeyError) as error:
        verdict.stop(str(error))

    # domains and the always-on supplies
    domains = {"/".join(part for part in [record["scope"], Strategy(record).name] if part)
               for record in records if record["command"] == "create_power_domain"}
    primary = {}
    for record in records:
        if record["command"] == "set_domain_supply_net" and not record["scope"]:
            entry = Strategy(record)
            primary = {"power": entry.value("-primary_power_net"), "ground": entry.value("-primary_ground_net")}
    progress(f"upf: domains {', '.join(sorted(domains))}; always-on supplies {primary.get('power')} and {primary.get('ground')}")

    # plane outputs by port, bits most significant first
    outputs = defaultdict(list)
    for pin, direction in sorted(macros.get(arguments.plane_cell, {}).items()):
        if direction == "output":
            port, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
            outputs[port].append(pin)
    if not outputs:
        verdict.stop(f"{arguments.plane_lef} gives no outputs of {arguments.plane_cell}")
    planes = [f"u_plane{index}" for index in range(arguments.planes)]
    missing = [plane for plane in planes if design.module.instances.get(plane, ("",))[0] != arguments.plane_cell]
    if missing:
        verdict.stop(f"the netlist lacks {', '.join(missing)}")

    by_wrapper = defaultdict(list)
    for instance in design.module.instances:
        head, dot, _ = instance.partition(".")
        if dot:
            by_wrapper[head].append(instance)

    strategies = [Strategy(record) for record in records if record["command"] == "set_isolation"]
    progress(f"upf: {len(strategies)} isolation strategies")
    covered = defaultdict(list)
    faults = defaultdict(lambda: defaultdict(list))
    resolved = {}
    for strategy in strategies:
        problems = []
        domain = "/".join(part for part in [strategy.scope, strategy.value("-domain") or ""] if part)
        if domain not in domains:
            problems.append(f"domain {domain or '(none)'} is not created")
        clamp = strategy.value("-clamp_value")
        if clamp not in ("0", "1"):
            problems.append(f"clamp value {clamp} is not 0 or 1")
        sense = strategy.value("-isolation_sense") or "high"
        if sense not in ("high", "low"):
            problems.append(f"sense {sense} is neither high nor low")
        if strategy.value("-isolation_power_net") != primary.get("power") or \
                strategy.value("-isolation_ground_net") != primary.get("ground"):
            problems.append(f"clamps on {strategy.value('-isolation_power_net')} and {strategy.value('-isolation_ground_net')},"
                            f" not the always-on {primary.get('power')} and {primary.get('ground')}")
        if strategy.value("-location") != "parent":
            problems.append(f"location {strategy.value('-location')}, not parent")
        signal = strategy.value("-isolation_signal")
        if signal is None:
            problems.append("no single isolation signal")
        elif signal not in resolved:
            resolved[signal] = resolve_signal(signal, top, modules, cells)
        elements = strategy.names("-elements")
        wrappers = strategy.pairs("-instance")
        if None in elements or not elements:
            problems.append("the elements are not a list of names")
        if None in wrappers or len(wrappers) != len(elements):
            problems.append(f"{len(wrappers)} instance and port pairs for {len(elements)} elements")
        verdict.item(f"strategy/{strategy.name}", not problems,
                     examples(problems) if problems else
                     f"{len(elements)} elements of {domain} clamp to {clamp} on {signal} ({sense})")
        if problems:
            continue

        driver, unresolved = resolved[signal]
        for element, (wrapper, _) in zip(elements, wrappers):
            plane, _, port = element.partition("/")
            if plane not in planes or port not in outputs:
                faults["elements"][plane].append(f"{element} in {strategy.name} is no plane output")
                continue
            if not domain.startswith(plane + "/"):
                faults["elements"][plane].append(f"{element} lies outside {domain}")
            covered[(plane, port)].append(strategy.name)
            if wrapper not in by_wrapper:
                faults["wrappers"][plane].append(f"{wrapper} for {element} is not in the netlist")
                continue
            wanted = "1" if port in HIGH_PORTS else "0"
            if clamp != wanted:
                faults["value"][plane].append(f"{strategy.name} clamps {element} to {clamp}, which should clamp to {wanted}")

            for pin in outputs[port]:
                net = design.pin_nets.get((plane, pin))
                takers = [(instance, name) for instance, name in design.loads.get(net, []) if instance in by_wrapper[wrapper]]
                if len(takers) != 1:
                    faults["wrappers"][plane].append(f"{wrapper} takes {plane}/{pin} on {len(takers)} cells, not one")
                    continue
                instance, data = takers[0]
                function = [netlist.Function(text) for _, (direction, text) in cells.get(design.cell(instance), {}).items()
                            if direction == "output" and text]
                others = function[0].inputs() if len(function) == 1 else []
                others = [name for name in others if name != data]
                value = netlist.clamp_value(function[0], data, others[0]) if len(others) == 1 else None
                if value is None or str(value) != clamp:
                    held = "passes no data" if value is None else f"clamps to {value}"
                    faults["value"][plane].append(f"{instance} {held}, the UPF says {clamp}")
                    continue
                if unresolved:
                    faults["enable"][plane].append(unresolved)
                    continue
                root, inverted, trouble = enable_root(design, cells, instance, others[0])
                wanted_inverted = sense == "low"
                if trouble or root != driver or inverted != wanted_inverted:
                    faults["enable"][plane].append(
                        f"{instance} is enabled from {root or trouble}{' inverted' if inverted else ''}, not {driver} ({signal}, {sense})")

    for plane in planes:
        lost = [f"{plane}/{port}" for port in outputs if not covered[(plane, port)]]
        twice = [f"{plane}/{port} in {', '.join(covered[(plane, port)])}" for port in outputs if len(covered[(plane, port)]) > 1]
        verdict.item(f"coverage/{plane}", not lost and not twice,
                     f"{len(outputs)} outputs each in one strategy" if not lost and not twice else
                     examples([f"{name} in no strategy" for name in lost] + [f"{name} twice" for name in twice]))
        texts = {
            "elements": "every element is an output of this plane",
            "wrappers": "every named clamp wrapper exists and takes its output",
            "value": "every clamp cell holds the UPF's value, sts_idle 1 and the rest 0",
            "enable": "every clamp cell is enabled from the UPF's isolation signal",
        }
        for rule, text in texts.items():
            found = faults[rule][plane]
            verdict.item(f"{rule}/{plane}", not found, f"{len(found)} faults: {examples(found)}" if found else text)

    verdict.finish()


if __name__ == "__main__":
    main()
