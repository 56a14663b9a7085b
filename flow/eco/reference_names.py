"""Give the spare registers of an edited netlist the names that the
reference netlist gives the same registers, in a copy for the
equivalence check, which pairs registers by name

    python3 flow/eco/reference_names.py --netlist edited.v --plan plan.tcl --spares eco_spares.txt --reference synth.v --out named.v
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    plan = open(arguments.plan).read()
    block = plan[plan.index("set eco_registers {"):]
    block = block[:block.index("\n}")]
    references = dict(re.findall(r"^  \{(\w+) .*\{([^{}]+)\}\}$", block, re.M))
    cells = {}
    for line in open(arguments.spares).read().splitlines()[1:]:
        use, kind, cell = line.split("\t")[:3]
        cells[use] = cell
    reference = open(arguments.reference).read()
    text = open(arguments.netlist).read()
    for use, register in sorted(references.items()):
        names = sorted(set(re.findall(r"\\(%s\$\S+)" % re.escape(register), reference)))
        if len(names) != 1:
            sys.exit("names: %s is %d cells of the reference" % (register, len(names)))
        pattern = r"(\s)%s(\s+\()" % re.escape(cells[use])
        text, count = re.subn(pattern, lambda match: "%s\\%s %s" % (match.group(1), names[0], match.group(2).lstrip()), text)
        if count != 1:
            sys.exit("names: spare %s found %d times in %s" % (cells[use], count, arguments.netlist))
        print("names: %s (%s) named %s" % (cells[use], use, names[0]))
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
