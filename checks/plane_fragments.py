#!/usr/bin/env python3
# Area markers on the planes' metal in a DRC run that keeps the planes as
# black boxes: each must meet its rule in the merged layout

import argparse
import glob
import json
import os
import re

import klayout.db as kdb

from kit_markers import box_of, read_placements, read_sizes
from verdict import Verdict, progress

AREA_RULE = re.compile(r"^Min\. (\S+) area \(\S+\) = ([0-9.]+)$")


def read_report(path):
    """The failing rules of the run's drc check and their marker counts."""
    with open(path) as stream:
        report = json.load(stream)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise ValueError(f"{path} holds no drc check")
    if drc.get("status") not in ("pass", "fail"):
        raise ValueError(f"the drc check of {path} ended {drc.get('status')}")
    items = {item["name"]: item for item in drc.get("items", [])}
    for name in ("gds/wires", "gds/cells", "deck"):
        if items.get(name, {}).get("status") != "pass":
            raise ValueError(f"the drc item {name} of {path} did not pass")
    failing = {}
    for name, item in items.items():
        if item.get("status") == "pass":
            continue
        found = re.match(r"rule/(\S+)$", name)
        count = re.match(r"(\d+) of ", item.get("text", ""))
        if not found or not count:
            raise ValueError(f"the drc item {name} of {path} is not a rule with a marker count")
        failing[found.group(1)] = int(count.group(1))
    return failing


def read_lyrdb(path):
    """Categories with their descriptions, and the markers of each."""
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    descriptions = {}
    for name, description in re.findall(r"<category>\s*<name>([^<]*)</name>\s*<description>([^<]*)</description>",
                                        text):
        descriptions[name.strip("'")] = description.strip()
    markers = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        polygon = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
        if not category or not polygon:
            raise ValueError(f"{path} holds an item that is not a polygon of a category")
        points = [(float(x), float(y)) for x, y in
                  (pair.split(",") for pair in polygon.group(1).split(";"))]
        markers.append((category.group(1), points))
    return descriptions, markers


def merged_area(layout, cell, layer, points, limit):
    """Smallest area in um2 of the merged polygons of the layer that the
    marker overlaps, read in a growing window. A polygon read in part that
    already meets the limit meets it whole; one that is short and reaches
    the window's edge is read again in a larger window."""
    dbu = layout.dbu
    marker = kdb.DPolygon([kdb.DPoint(x, y) for x, y in points]).to_itype(dbu)
    marker_region = kdb.Region(marker)
    for margin in (2.0, 8.0, 32.0, 128.0):
        window = marker.bbox().enlarged(int(margin / dbu), int(margin / dbu))
        shapes = kdb.Region(cell.begin_shapes_rec_touching(layer, window))
        shapes.merge()
        touched = list(shapes.overlapping(marker_region).each())
        if not touched:
            return 0.0, 0, False
        smallest = min(touched, key=lambda polygon: polygon.area())
        area = smallest.area() * dbu * dbu
        if area + 1e-9 >= limit or smallest.bbox().inside(window.enlarged(-1, -1)):
            return area, len(touched), False
    return area, len(touched), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the black-box run")
    parser.add_argument("--drc-dir", required=True, help="its drc folder with the .lyrdb files")
    parser.add_argument("--gds", required=True, help="the merged layout, planes included")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plane-cell", default="nif_plane")
    parser.add_argument("--layer", nargs="+", required=True, help="NAME=LAYER/DATATYPE")
    arguments = parser.parse_args()

    verdict = Verdict("plane fragments")
    try:
        failing = read_report(arguments.report)
        paths = sorted(glob.glob(os.path.join(arguments.drc_dir, "*.lyrdb")))
        if not paths:
            raise ValueError(f"{arguments.drc_dir} holds no .lyrdb file")
        descriptions, markers = {}, []
        for path in paths:
            if os.path.getmtime(path) < os.path.getmtime(arguments.gds):
                raise ValueError(f"{path} is older than {arguments.gds}")
            names, found = read_lyrdb(path)
            descriptions.update(names)
            markers.extend(found)
        sizes = read_sizes(arguments.lef)
        top = read_placements(arguments.top_def)
        layers = {}
        for entry in arguments.layer:
            name, number = entry.split("=")
            layer, datatype = number.split("/")
            layers[name] = (int(layer), int(datatype))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        verdict.stop(str(error))
    if arguments.plane_cell not in sizes:
        verdict.stop(f"no LEF gives the size of {arguments.plane_cell}")
    if not markers:
        verdict.stop(f"{arguments.drc_dir} holds no marker to judge")

    # every marker that the report counts must be among the markers read
    counted = {}
    for category, _ in markers:
        counted[category] = counted.get(category, 0) + 1
    missing = {rule: count for rule, count in failing.items() if counted.get(rule, 0) < count}
    set_aside = len(markers) - sum(failing.values())
    verdict.item("counts", not missing,
                 f"the report counts {sum(failing.values())} markers" + (f" {failing}" if failing else "") +
                 f", and {len(paths)} reports hold {len(markers)} {counted}, of which {set_aside} "
                 f"are not counted by the command" +
                 (f"; missing from the reports: {missing}" if missing else ""))

    width, height = sizes[arguments.plane_cell]
    planes = [(name, box_of(x, y, orient, width, height))
              for name, (macro, x, y, orient) in top.items() if macro == arguments.plane_cell]
    if not planes:
        verdict.stop(f"no instance of {arguments.plane_cell} was found in {arguments.top_def}")

    def plane_of(points):
        for name, (left, bottom, right, top_edge) in planes:
            if all(left <= px <= right and bottom <= py <= top_edge for px, py in points):
                return name
        return None

    outside = [f"{category} at {points[0]}" for category, points in markers if plane_of(points) is None]
    verdict.item("inside", not outside,
                 f"{len(markers) - len(outside)} of {len(markers)} markers lie inside a plane's outline" +
                 (f"; outside: {', '.join(outside[:5])}" if outside else ""))

    unknown = []
    rules = {}
    for category, _ in markers:
        found = AREA_RULE.match(descriptions.get(category, ""))
        if not found or found.group(1) not in layers:
            unknown.append(f"{category} ({descriptions.get(category, 'no description')})")
        else:
            rules[category] = (found.group(1), float(found.group(2)))
    verdict.item("rules", not unknown,
                 f"{len(markers) - len(unknown)} of {len(markers)} markers are of a minimum area rule "
                 f"on a named layer" + (f"; others: {', '.join(sorted(set(unknown))[:5])}" if unknown else ""))

    # read the merged layout and measure each marker's polygon there
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        verdict.stop(f"{arguments.gds} could not be read: {error}")
    cell = layout.top_cell()
    short = []
    lines = []
    for category, points in markers:
        if category not in rules:
            continue
        name, limit = rules[category]
        layer = layout.find_layer(*layers[name])
        if layer is None:
            short.append(f"{category}: {arguments.gds} has no {name} layer")
            continue
        area, count, clipped = merged_area(layout, cell, layer, points, limit)
        line = (f"{category} at ({points[0][0]:.3f}, {points[0][1]:.3f}) in {plane_of(points)}: "
                f"{count} merged {name} polygon(s), {area:.4f} um2 against {limit}")
        lines.append(line)
        progress(line)
        if count == 0 or clipped or area + 1e-9 < limit:
            short.append(line + (", not closed within 128 um" if clipped else ""))
    verdict.item("area", not short and bool(lines),
                 f"{len(lines) - len(short)} of {len(lines)} markers lie on a merged polygon that meets its rule"
                 + (f"; short: {'; '.join(short[:5])}" if short else ""))
    verdict.finish()


if __name__ == "__main__":
    main()
