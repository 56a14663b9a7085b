"""ECO nets against the release's congested global-route cells

Reads the release's global-route congestion report and the ECO layout's
DEF, and says where the congested cells lie, by direction and 100 um
tile, and which wires of the changed nets pass through them.

    python3 flow/eco/congestion.py --report grt_congestion.rpt --def final.def --nets eco_nets.txt
"""

import argparse
import collections
import re
import sys

VERTICAL = {"Metal2", "Metal4"}
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}


def read_cells(path):
    text = open(path).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    cells = [(kind, int(excess), float(x0), float(y0), float(x1), float(y1))
             for kind, excess, x0, y0, x1, y1 in pattern.findall(text)]
    if not cells:
        sys.exit("congestion: no congested cell read from %s" % path)
    return cells


def read_wires(path, names):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = collections.defaultdict(list)
    for block in nets.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in names:
            continue
        for statement in re.findall(r"(?:ROUTED|NEW) (\w+) ([^\n]*)", block):
            layer, rest = statement
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            for start, end in zip(points, points[1:]):
                wires[name].append((layer, start, end))
    return wires


def crosses(wire, cell, any_layer=False):
    layer, (x0, y0), (x1, y1) = wire
    kind, excess, cx0, cy0, cx1, cy1 = cell
    if not any_layer and (kind == "Vertical" and layer not in VERTICAL or
                          kind == "Horizontal" and layer not in HORIZONTAL):
        return False
    return max(x0, x1) > cx0 and min(x0, x1) < cx1 and max(y0, y1) > cy0 and min(y0, y1) < cy1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.report)
    kinds = collections.Counter(cell[0] for cell in cells)
    print("congestion: %d cells over the adjusted capacity by %d tracks: %d vertical (Metal2, Metal4), "
          "%d horizontal (Metal3, Metal5)" % (len(cells), sum(cell[1] for cell in cells),
                                              kinds["Vertical"], kinds["Horizontal"]))
    tiles = collections.Counter((int(cell[2] // 100) * 100, int(cell[3] // 100) * 100) for cell in cells)
    for (x, y), count in tiles.most_common(8):
        print("congestion: %3d cells in x %4d to %4d um, y %3d to %3d um" % (count, x, x + 100, y, y + 100))

    names = {line.strip() for line in open(arguments.nets) if line.strip()}
    wires = read_wires(arguments.def_file, names)
    unrouted = sorted(names - set(wires))
    print("congestion: %d changed nets, %d with wires, %d wire segments" %
          (len(names), len(wires), sum(len(items) for items in wires.values())))
    passing = sum(1 for items in wires.values() for wire in items for cell in cells if crosses(wire, cell, True))
    print("congestion: %d crossings of the changed nets' wires with congested cells on any layer" % passing)
    crossed = 0
    for name in sorted(wires):
        for wire in wires[name]:
            for cell in cells:
                if crosses(wire, cell):
                    crossed += 1
                    print("congestion: %s on %s from (%.2f, %.2f) to (%.2f, %.2f) crosses a %s cell at (%.1f, %.1f)" %
                          (name, wire[0], wire[1][0], wire[1][1], wire[2][0], wire[2][1], cell[0].lower(),
                           cell[2], cell[3]))
    print("congestion: %d crossings of the changed nets' wires with congested cells in their own direction; "
          "nets without wires: %s" % (crossed, " ".join(unrouted) or "none"))


if __name__ == "__main__":
    main()
