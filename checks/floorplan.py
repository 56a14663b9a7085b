"""Floorplan measures of the plane and the top strip"""

import argparse
import re

from verdict import Verdict, progress


def read_lef(paths):
    """{macro: (width, height, class)} and {site: (width, height)} in um."""
    macros, sites = {}, {}
    for path in paths:
        kind = name = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = [0.0, 0.0, ""]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name][:2] = size
                    else:
                        sites[name] = size
                elif kind == "MACRO" and words[0] == "CLASS":
                    macros[name][2] = " ".join(word for word in words[1:] if word != ";")
    return {name: tuple(entry) for name, entry in macros.items()}, sites


def read_def(path):
    """Units, die box, rows and components of a DEF, lengths in database units."""
    layout = {"units": None, "die": None, "rows": [], "components": {}}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    layout["rows"].append((words[2], int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                name, master = statement[1], statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in ("+", "PLACED", "FIXED", "COVER") and index + 5 < len(statement) and \
                            statement[index] in ("PLACED", "FIXED", "COVER"):
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                layout["components"][name] = (master, place)
            statement = []
    if layout["units"] is None or layout["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and plane LEF files")
    parser.add_argument("--plane-cell", default="nif_plane")
    parser.add_argument("--utilization", type=float, default=52.0, help="target in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="in percentage points")
    parser.add_argument("--channel-max", type=float, default=40.0)
    parser.add_argument("--center-utilization", type=float, default=52.0,
                        help="density in percent that the top's center is sized for")
    parser.add_argument("--center-tolerance", type=float, default=5.0, help="in percentage points")
    parser.add_argument("--aspect", type=float, default=5.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="as a share of the aspect")
    parser.add_argument("--planes", type=int, default=4)
    arguments = parser.parse_args()

    verdict = Verdict("floorplan")
    try:
        macros, sites = read_lef(arguments.lef)
        progress(f"floorplan: reading {arguments.plane_def}")
        plane = read_def(arguments.plane_def)
        progress(f"floorplan: reading {arguments.top_def}")
        top = read_def(arguments.top_def)
    except (OSError, ValueError, IndexError) as error:
        verdict.stop(str(error))

    # plane utilization: cells and macros over the rows' box, fill left out
    units = plane["units"]
    if not plane["rows"]:
        verdict.stop(f"{arguments.plane_def} has no rows")
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in plane["rows"]:
        width, height = sites.get(site, (None, None))
        if width is None:
            verdict.stop(f"site {site} is in no LEF file")
        boxes.append((x, y, x + (count_x - 1) * step_x + width * units, y + (count_y - 1) * step_y + height * units))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = macro_area = 0.0
    cells = 0
    unknown = set()
    for master, _ in plane["components"].values():
        if master not in macros:
            unknown.add(master)
            continue
        width, height, kind = macros[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind != "CORE SPACER":
            cell_area += width * height
            cells += 1
    if unknown:
        verdict.stop(f"no LEF gives the size of {', '.join(sorted(unknown)[:5])}")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    progress(f"floorplan: plane core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um,"
             f" {cells} cells of {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    verdict.item("plane_utilization", abs(utilization - arguments.utilization) <= arguments.utilization_tolerance,
                 f"{utilization:.2f}% against {arguments.utilization:g}% +- {arguments.utilization_tolerance:g} points")

    # plane placements at the top, west to east
    units = top["units"]
    placed = []
    for name, (master, place) in top["components"].items():
        if master != arguments.plane_cell:
            continue
        if place is None:
            verdict.stop(f"{name} is not placed in {arguments.top_def}")
        width, height, _ = macros.get(master, (None, None, None))
        if width is None:
            verdict.stop(f"no LEF gives the size of {master}")
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((x / units, y / units, x / units + width, y / units + height, name, orient))
    placed.sort()
    names = [entry[4] for entry in placed]
    wanted = [f"u_plane{index}" for index in range(arguments.planes)]
    verdict.item("plane_order", names == wanted, f"west to east: {', '.join(names) or 'no planes'}")
    if len(placed) != arguments.planes:
        verdict.finish()
    for entry in placed:
        progress(f"floorplan: {entry[4]} {entry[5]} from ({entry[0]:.2f}, {entry[1]:.2f}) to ({entry[2]:.2f}, {entry[3]:.2f}) um")

    # channels between the pairs on each side, and the center between the pairs
    middle = arguments.planes // 2
    for west, east in zip(placed, placed[1:]):
        gap = east[0] - west[2]
        if west is placed[middle - 1]:
            center_area = 0.0
            for master, place in top["components"].values():
                if place is None or master == arguments.plane_cell or master not in macros:
                    continue
                cell_width, cell_height, kind = macros[master]
                if kind.startswith("BLOCK") or kind == "CORE SPACER" or master.startswith("sg13g2_fill"):
                    continue
                x = place[0] / units + cell_width / 2
                if west[2] <= x < east[0]:
                    center_area += cell_width * cell_height
            die_box = top["die"]
            center_height = (die_box[3] - die_box[1]) / units
            density = 100.0 * center_area / (gap * center_height)
            limit = arguments.center_utilization + arguments.center_tolerance
            verdict.item("center_width", density <= limit,
                         f"{gap:.2f} um between {west[4]} and {east[4]}, its cells {density:.1f}% of its area, "
                         f"at most {limit:g}%")
        else:
            verdict.item(f"channel/{west[4]}-{east[4]}", 0 < gap <= arguments.channel_max,
                         f"{gap:.2f} um, at most {arguments.channel_max:g} um")

    # aspect of the block
    die = top["die"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    aspect = width / height
    verdict.item("aspect", abs(aspect / arguments.aspect - 1) <= arguments.aspect_tolerance,
                 f"{width:.2f} x {height:.2f} um is {aspect:.3f}:1, {arguments.aspect:g}:1 within {100 * arguments.aspect_tolerance:g}%")
    verdict.finish()


if __name__ == "__main__":
    main()
