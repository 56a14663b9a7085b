#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's rule TM2.bR).

The rule: where at least one of two TopMetal2 lines is wider than
TM2_bR_w and they run side by side over more than TM2_bR_cr, their space is
at least TM2_bR; inductor regions are left out. The three values come from
the kit's rule table. A line that is exactly TM2_bR_w wide is not wider, and
its shapes vanish when shrunk by half that width.

  wide_space.py check --gds G --top CELL --name NAME [--gds ...] --kit-rules JSON --out-dir DIR
  wide_space.py bad --out G     writes a layout that breaks the rule in one
                                place and meets it in three others
"""

import argparse
import json
import os

from verdict import Verdict, progress

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
RULE = "TM2.bR"


def kit_values(path):
    with open(path) as stream:
        rules = json.load(stream)
    # the table keeps its values one level down, under a name of its own
    table = next((value for value in rules.values() if isinstance(value, dict) and "TM2_bR" in value), rules)
    try:
        return float(table["TM2_bR"]), float(table["TM2_bR_w"]), float(table["TM2_bR_cr"])
    except KeyError as missing:
        raise ValueError(f"{path} has no value {missing}")


def markers(layout, top_name, space, width, run):
    import klayout.db as db
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"the layout has no cell {top_name}")
    unit = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2).merged() - region(INDUCTOR)
    half = int(round(width / 2 / unit))
    wide = metal.sized(-half).sized(half) & metal
    found = []
    if wide.is_empty():
        return metal, wide, found
    pairs = metal.space_check(int(round(space / unit)), False, db.Metrics.Euclidian, None,
                              int(round(run / unit)) + 1, None)
    for pair in pairs.each():
        if any((db.Edges([edge]) & wide).length() > 0 for edge in (pair.first, pair.second)):
            box = pair.bbox()
            found.append((box.center().x * unit, box.center().y * unit, pair.distance() * unit))
    return metal, wide, sorted(found, key=lambda marker: (marker[1], marker[0]))


def check(args):
    import klayout.db as db
    verdict = Verdict("wide_space")
    try:
        space, width, run = kit_values(args.kit_rules)
    except (OSError, ValueError) as error:
        verdict.stop(f"the kit's values for {RULE} can't be read: {error}")
    progress(f"wide_space: {RULE}, space {space} um beside TopMetal2 wider than {width} um "
             f"over a run of more than {run} um (kit's rule table {args.kit_rules})")
    if len(args.gds) != len(args.top) or len(args.gds) != len(args.name):
        verdict.stop("give --top and --name once for each --gds")
    os.makedirs(args.out_dir, exist_ok=True)
    for gds, top, name in zip(args.gds, args.top, args.name):
        if not os.path.isfile(gds):
            verdict.stop(f"{gds} is missing")
        layout = db.Layout()
        try:
            layout.read(gds)
            metal, wide, found = markers(layout, top, space, width, run)
        except (RuntimeError, ValueError) as error:
            verdict.stop(f"{gds} can't be read: {error}")
        if metal.is_empty():
            verdict.item(f"{RULE}/{name}", False, f"{gds} holds no TopMetal2 shape in {top}, so nothing was judged")
            continue
        listing = os.path.join(args.out_dir, f"{name}.txt")
        with open(listing, "w") as stream:
            stream.write(f"# {RULE} markers of {gds} ({top}): x um, y um, space um\n")
            for x, y, distance in found:
                stream.write(f"{x:.3f} {y:.3f} {distance:.3f}\n")
        area = metal.area() * layout.dbu ** 2
        wide_area = wide.area() * layout.dbu ** 2
        where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in found[:3])
        more = f" and {len(found) - 3} more" if len(found) > 3 else ""
        text = (f"{len(found)} markers" + (f" at {where}{more}" if found else "") +
                f"; TopMetal2 {area:.0f} um2, of which {wide_area:.0f} um2 in lines wider than {width} um; list in {listing}")
        verdict.item(f"{RULE}/{name}", not found, text)
    verdict.finish()


def bad(args):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_bad")
    metal = layout.layer(*TOPMETAL2)
    inductor = layout.layer(*INDUCTOR)
    # breaks the rule: 7 um lines 3 um apart over 100 um
    top.shapes(metal).insert(db.DBox(0, 0, 100, 7))
    top.shapes(metal).insert(db.DBox(0, 10, 100, 17))
    # meet it: 5 um lines (not wider) 3 um apart; 7 um lines 5 um apart;
    # 7 um lines 3 um apart over only 50 um; a pair inside an inductor region
    top.shapes(metal).insert(db.DBox(200, 0, 300, 5))
    top.shapes(metal).insert(db.DBox(200, 8, 300, 13))
    top.shapes(metal).insert(db.DBox(400, 0, 500, 7))
    top.shapes(metal).insert(db.DBox(400, 12, 500, 19))
    top.shapes(metal).insert(db.DBox(600, 0, 650, 7))
    top.shapes(metal).insert(db.DBox(600, 10, 650, 17))
    top.shapes(metal).insert(db.DBox(800, 0, 900, 7))
    top.shapes(metal).insert(db.DBox(800, 10, 900, 17))
    top.shapes(inductor).insert(db.DBox(790, -10, 910, 27))
    layout.write(args.out)
    print(f"wide_space: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--gds", action="append", required=True)
    run.add_argument("--top", action="append", required=True)
    run.add_argument("--name", action="append", required=True)
    run.add_argument("--kit-rules", required=True)
    run.add_argument("--out-dir", required=True)
    write = commands.add_parser("bad")
    write.add_argument("--out", required=True)
    args = parser.parse_args()
    {"check": check, "bad": bad}[args.command](args)


if __name__ == "__main__":
    main()
