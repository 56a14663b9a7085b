#!/usr/bin/env python3
"""Port budgets of the plane's configuration"""

import argparse
import fnmatch
import sys
import tomllib


def read_budgets(path, mode="func"):
    """Entries of [[timing.port]] with fixed budgets, in order: (patterns, input ns, output ns)"""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries = []
    for port in config.get("timing", {}).get("port", []):
        if mode not in port.get("modes", [mode]) or "input_ns" not in port:
            continue
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        entries.append((names, float(port["input_ns"][1]), float(port["output_ns"][1])))
    if not entries:
        raise SystemExit(f"port budgets: no fixed port budget in {path}")
    return entries


def budget_of(entries, port, direction):
    """The budget of the first entry whose names match the port, or None"""
    name = port.split("[")[0]
    for names, input_ns, output_ns in entries:
        if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(port, pattern) for pattern in names):
            return input_ns if direction == "input" else output_ns
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the plane's sign-off configuration")
    parser.add_argument("--tcl", action="store_true", help="print pattern, input and output budget triples")
    arguments = parser.parse_args()
    for names, input_ns, output_ns in read_budgets(arguments.config):
        for pattern in names:
            print(f"{pattern} {input_ns:g} {output_ns:g}" if arguments.tcl else f"{pattern}\t{input_ns}\t{output_ns}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
