#!/usr/bin/env python3
"""Classes of the flat paths that checks/path_classes.tcl wrote

Each path goes to the first class whose rule it meets, in the order of
CLASSES. A path that no rule takes is an error, so that no path is left out
unseen. The report gives each class's count under the bound, its worst
slack, and its worst paths split into the clock term (capture less launch
latency, with the pessimism removed), the cells (clock-to-output included),
the wires, and the setup time or output budget. The capture latency
is the early one with the pessimism of the shared tree given back.
"""

import argparse
import csv
import re
import sys

SOUTH = ("cmd_", "xw_", "xr_", "ptr_", "sts_", "reg_")
NORTH = ("pb_", "ac_")
PLANE = re.compile(r"^(u_plane[0-3])/")
BANK = re.compile(r"u_cache\.g_bank\[\d\]\.u_bank\.u_macro")


def port_of(crossing):
    return crossing.split("/", 1)[1] if "/" in crossing else crossing


def scope(name):
    match = PLANE.match(name)
    return match.group(1) if match else "top"


def is_axi(row):
    return ("axi" in row["start_clock"] or "axi" in row["end_clock"] or row["start"].startswith("axi_")
            or row["end"].startswith("axi_"))


def classify(row):
    start, end = row["start"], row["end"]
    crossings = [] if row["crossings"] == "-" else row["crossings"].split(",")
    ports = [port_of(c) for c in crossings]
    if is_axi(row):
        return "AXI"
    if BANK.search(start):
        return "bank read"
    if BANK.search(end):
        return "bank inputs"
    if end.endswith("/GATE"):
        return "clock-gate enables"
    if re.search(r"u_power_ctrl\.iso", start):
        return "isolation enable"
    if any(p.startswith("ptr_") for p in ports):
        return "pointer links"
    if any(p.startswith(SOUTH) for p in ports):
        return "plane south links"
    if re.match(r"^(pb\d_|ac\d_)", start) or any(p.startswith(NORTH) for p in ports) and scope(end) != "top":
        return "north inputs"
    if re.match(r"^(pb\d_|ac\d_)", end) or any(p.startswith(NORTH) for p in ports):
        return "north outputs"
    if re.match(r"^(ca_|dqi_|dqo_)", start) or re.match(r"^(ca_|dqi_|dqo_)", end):
        return "CA and DQ ports"
    if (any(p.startswith(("scan_", "rst_n")) for p in ports)
            or re.match(r"^(scan_|test_mode|pwr_)", start) or re.match(r"^(scan_|pwr_)", end)):
        return "scan and other ports"
    if not crossings and scope(start) != "top" and scope(start) == scope(end):
        return "plane internal"
    if not crossings and scope(start) == "top" and scope(end) == "top":
        return "top internal"
    return None


CLASSES = ["bank read", "bank inputs", "plane south links", "pointer links", "north inputs",
           "north outputs", "plane internal", "top internal", "CA and DQ ports", "scan and other ports",
           "clock-gate enables",
           "isolation enable", "AXI"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", help="paths.tsv of a session")
    parser.add_argument("--bound", type=float, required=True, help="margin that a path must keep, ns")
    parser.add_argument("--worst", type=int, default=3, help="paths to give for each class")
    parser.add_argument("--title", default="paths")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.paths), delimiter="\t"))
    classes = {name: [] for name in CLASSES}
    unplaced = []
    for row in rows:
        for key in ("slack", "start_time", "capture", "margin", "arrival", "cell", "wire"):
            row[key] = float(row[key])
        row["launch"] = None if row["launch"] == "-" else float(row["launch"])
        if row["launch"] is not None:
            # clock-to-output of the launching register counts as a cell
            row["cell"] += row["start_time"] - row["launch"]
        name = classify(row)
        if name is None:
            unplaced.append(row)
        else:
            classes[name].append(row)
    if unplaced:
        for row in unplaced[:10]:
            print(f"unclassed: {row['start']} -> {row['end']} ({row['crossings']})")
        print(f"path_classes: {len(unplaced)} paths in no class", file=sys.stderr)
        return 1

    print(f"{args.title}: {len(rows)} endpoints read, bound {args.bound:+.3f} ns")
    print(f"{'class':20s} {'under 0':>8s} {'under bound':>12s} {'worst':>8s}")
    for name in CLASSES:
        paths = classes[name]
        under_zero = sum(1 for r in paths if r["slack"] < 0)
        under = sum(1 for r in paths if r["slack"] < args.bound)
        worst = min((r["slack"] for r in paths), default=None)
        print(f"{name:20s} {under_zero:8d} {under:12d} {('%+.3f' % worst) if worst is not None else '-':>8s}")
    for name in CLASSES:
        paths = sorted(classes[name], key=lambda r: r["slack"])[:args.worst]
        if not paths:
            continue
        print(f"\n{name}")
        for r in paths:
            if r["launch"] is None:
                clock = f"from a port at {r['start_time']:.3f}, capture {r['capture']:.3f}"
            else:
                clock = (f"clock {r['capture'] - r['launch']:+.3f} (launch {r['launch']:.3f}, "
                         f"capture {r['capture']:.3f})")
            print(f"  {r['slack']:+.3f}  {clock}  cells {r['cell']:.3f} in {r['cells']}  "
                  f"wires {r['wire']:.3f}  setup or budget {r['margin']:.3f}")
            print(f"      {r['start']} -> {r['end']}  via {r['crossings']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
