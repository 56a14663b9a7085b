#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a structural netlist's top into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    words = parser.parse_args()
    text = sys.stdin.read()

    # find the top module
    start = re.search(rf"^\s*module\s+\\?{re.escape(words.top)}\s*(#\s*\(.*?\)\s*)?\(", text, re.M | re.S)
    if not start:
        sys.exit(f"drop_ports: no module {words.top}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    for port in words.ports:
        # take the port out of the header
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {words.top} has no port {port}")
        header = ", ".join(name for name in names if name != port)

        # declare it as a wire instead
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?{re.escape(port)}(\s*;)", rf"\1wire\2{port}\3", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
        print(f"drop_ports: {port} is now a wire of {words.top}", file=sys.stderr)

    sys.stdout.write(text[:start.end()] + header + body + text[end:])


if __name__ == "__main__":
    main()
