"""Clock skew and insertion delay across both levels"""

import argparse
import csv
import fnmatch
import os
import re
import statistics

from verdict import Verdict, progress

SECTIONS = {
    "sinks.tsv": (["pin", "level", "kind", "cell", "clock", "early", "late", "driver"], "sinks"),
    "plane_pins.tsv": (["plane", "pin", "clock", "early", "late"], "plane_pins"),
    "crossing.tsv": (["plane", "boundary", "side", "sink"], "crossing"),
    "top_pairs.tsv": (["launch", "capture"], "top_pairs"),
}


class Missing(Exception):
    pass


def read_table(path, columns):
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Missing(f"{path} has the header {header}, not {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise Missing(f"{path}:{number} has {len(row)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, row)))
    return rows


def read_session(folder):
    """Read a session's tables, each checked against the count that the session wrote last."""
    path = os.path.join(folder, "session.tsv")
    if not os.path.exists(path):
        raise Missing(f"{path} is missing; the session failed or did not run")
    counts = {}
    with open(path) as stream:
        for line in stream:
            if line.strip():
                key, value = line.rstrip("\n").split("\t")
                counts[key] = value
    tables = {}
    for name, (columns, key) in SECTIONS.items():
        if key not in counts:
            raise Missing(f"{path} gives no count for {name}")
        rows = read_table(os.path.join(folder, name), columns)
        if len(rows) != int(counts[key]):
            raise Missing(f"{name} has {len(rows)} lines where the session wrote {counts[key]}")
        tables[key] = rows
    planes = counts.get("planes", "").split(",")
    if not planes or planes == [""]:
        raise Missing(f"{path} names no planes")
    return planes, tables


def nominal(row):
    """Arrival without the derates: the mean of the early and late arrival."""
    return (float(row["early"]) + float(row["late"])) / 2.0


def spread(values):
    return max(values) - min(values) if values else None


def read_placements(path, wanted):
    """Placement in um of each wanted instance of a DEF."""
    found = {}
    scale = 1000.0
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not in_components:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                in_components = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             statement, re.S)
            statement = ""
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return found


def shown(value):
    if value is None:
        return "-"
    return str(value) if isinstance(value, int) else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with one MODE_CORNER folder each")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", default="clk", help="the clock of both levels' registers")
    parser.add_argument("--plane-limit", type=float, required=True, help="ns, registers inside a plane")
    parser.add_argument("--top-limit", type=float, required=True, help="ns, the top's registers on --clock")
    parser.add_argument("--crossing-limit", type=float, required=True,
                        help="ns, a plane register against a top register that a path joins through the plane's pins")
    parser.add_argument("--plane-def", help="placed plane, for the place of the earliest and latest sinks")
    parser.add_argument("--extremes", type=int, default=10)
    parser.add_argument("--exception", action="append", default=[], metavar="PATTERN",
                        help="clock pins whose top pairs are left out of --top-limit, as a glob "
                             "in which [] is a set of characters, so a bus bit needs [[]N[]]")
    parser.add_argument("--exception-reason", action="append", default=[], metavar="TEXT",
                        help="the written reason of each --exception, in the same order")
    arguments = parser.parse_args()
    if len(arguments.exception) != len(arguments.exception_reason):
        parser.error("each --exception needs its own --exception-reason")
    if not all(reason.strip() for reason in arguments.exception_reason):
        parser.error("an --exception-reason is empty")

    verdict = Verdict("clock skew")
    summary = []
    extremes = []
    report = []

    for corner in arguments.corners:
        where = corner
        folder = os.path.join(arguments.dir, f"{arguments.mode}_{corner}")
        progress(f"skew: reading {folder}")
        try:
            planes, tables = read_session(folder)
        except (Missing, ValueError) as error:
            verdict.item(f"run/{where}", False, str(error))
            continue

        def row(group, figure, value, limit=None, result="-"):
            summary.append((arguments.mode, corner, group, figure, shown(value), shown(limit), result))

        # every clock pin has an arrival
        sinks = tables["sinks"]
        unclocked = sorted({sink["pin"] for sink in sinks if sink["clock"] == "none"})
        clocked = [sink for sink in sinks if sink["clock"] != "none"]
        verdict.item(f"clocked/{where}", not unclocked,
                     f"{len(unclocked)} of {len({sink['pin'] for sink in sinks})} clock pins have no rising arrival" +
                     (f", such as {', '.join(unclocked[:3])}" if unclocked else ""))
        for sink in clocked:
            sink["arrival"] = nominal(sink)
        arrival = {sink["pin"]: sink["arrival"] for sink in clocked if sink["clock"] == arguments.clock}

        # top registers
        top = [sink["arrival"] for sink in clocked
               if sink["level"] == "top" and sink["kind"] == "register" and sink["clock"] == arguments.clock]
        top_spread = spread(top)
        top_mean = statistics.mean(top) if top else None
        # Judge the top by the pairs that a path joins, since the strip is
        # 5 mm long and most of its registers share no path.
        pairs = [(arrival[pair["capture"]] - arrival[pair["launch"]], pair["launch"], pair["capture"])
                 for pair in tables["top_pairs"] if pair["launch"] in arrival and pair["capture"] in arrival]

        # pairs left out by an exception
        excepted_pin = {}
        for pin in arrival:
            for pattern in arguments.exception:
                if fnmatch.fnmatchcase(pin, pattern):
                    excepted_pin[pin] = pattern
                    break
        left_out = {pattern: [] for pattern in arguments.exception}
        judged = []
        for pair in pairs:
            pattern = excepted_pin.get(pair[1]) or excepted_pin.get(pair[2])
            (left_out[pattern] if pattern else judged).append(pair)
        for pattern, reason in zip(arguments.exception, arguments.exception_reason):
            if not left_out[pattern]:
                verdict.item(f"exception/{where}", False,
                             f"no pair of top registers joined by a path has a clock pin that matches {pattern}, "
                             f"so the exception is stale ({reason})")
                continue
            worst_left = max(left_out[pattern], key=lambda pair: abs(pair[0]))
            print(f"EXCEPTION top/{where}: {len(left_out[pattern])} pairs of {pattern} left out, "
                  f"worst {worst_left[0]:+.3f} ns from {worst_left[1]} to {worst_left[2]}: {reason}", flush=True)

        worst_pair = max(judged, key=lambda pair: abs(pair[0])) if judged else None
        if not top:
            verdict.item(f"top/{where}", False, f"no top register on {arguments.clock} has an arrival")
        elif worst_pair is None:
            verdict.item(f"top/{where}", False, f"no pair of top registers on {arguments.clock} is joined by a path"
                         + (" outside the exceptions" if arguments.exception else ""))
        else:
            verdict.item(f"top/{where}", abs(worst_pair[0]) <= arguments.top_limit,
                         f"{len(judged)} pairs of top registers joined by a path, worst {worst_pair[0]:+.3f} ns "
                         f"(capture less launch) from {worst_pair[1]} to {worst_pair[2]}, against "
                         f"{arguments.top_limit:.3f} ns; all {len(top)} registers spread {top_spread:.3f} ns")
        row("top", "registers", len(top))
        row("top", "register mean", top_mean)
        row("top", "register spread", top_spread)
        row("top", "pairs joined by a path", len(judged))
        row("top", "worst pair", None if worst_pair is None else abs(worst_pair[0]), arguments.top_limit,
            "-" if worst_pair is None else ("PASS" if abs(worst_pair[0]) <= arguments.top_limit else "FAIL"))
        for pattern, left in left_out.items():
            if left:
                row("top", f"pairs of {pattern} left out", len(left))
                row("top", f"worst pair of {pattern}", max(abs(pair[0]) for pair in left), arguments.top_limit,
                    "EXCEPTION")
        for clock in sorted({sink["clock"] for sink in clocked if sink["level"] == "top"} - {arguments.clock}):
            others = [sink["arrival"] for sink in clocked if sink["level"] == "top" and sink["clock"] == clock]
            row("top", f"{clock} register spread", spread(others))
            row("top", f"{clock} register mean", statistics.mean(others))

        # plane clock pins and crossings
        pin_arrival = {entry["plane"]: nominal(entry) for entry in tables["plane_pins"]
                       if entry["clock"] == arguments.clock}
        crossings = {}
        for entry in tables["crossing"]:
            sides = crossings.setdefault(entry["plane"], {}).setdefault(entry["boundary"], {"launch": [], "capture": []})
            sides[entry["side"]].append(entry["sink"])

        lines = [f"{'':10} {'regs':>5} {'spread':>7} {'banks':>7} {'both':>7} {'pin':>7} "
                 f"{'ins mean':>8} {'ins min':>8} {'ins max':>8} {'lead':>7} {'cross':>7}"]
        for plane in planes:
            members = [sink for sink in clocked if sink["level"] == plane]
            registers = [sink["arrival"] for sink in members if sink["kind"] == "register"]
            banks = [sink["arrival"] for sink in members if sink["kind"] == "bank"]
            register_spread = spread(registers)
            if registers:
                verdict.item(f"plane/{plane}/{where}", register_spread <= arguments.plane_limit,
                             f"{len(registers)} registers from {min(registers):.3f} to {max(registers):.3f} ns, "
                             f"spread {register_spread:.3f} ns against {arguments.plane_limit:.3f} ns")
            else:
                verdict.item(f"plane/{plane}/{where}", False, "no register of the plane has an arrival")
            if not banks:
                verdict.item(f"banks/{plane}/{where}", False, "no bank clock pin of the plane has an arrival")
            row(plane, "registers", len(registers))
            row(plane, "banks", len(banks))
            row(plane, "register spread", register_spread, arguments.plane_limit,
                "-" if register_spread is None else ("PASS" if register_spread <= arguments.plane_limit else "FAIL"))
            row(plane, "bank spread", spread(banks))
            row(plane, "bank and register spread", spread(registers + banks))

            # insertion delay against the lead of the top's tree
            pin = pin_arrival.get(plane)
            if pin is None:
                verdict.item(f"pin/{plane}/{where}", False, f"{plane}/{arguments.clock} has no arrival of {arguments.clock}")
            insertion = lead = None
            if pin is not None and registers:
                insertion = (statistics.mean(registers) - pin, min(registers) - pin, max(registers) - pin)
                row(plane, "clock pin arrival", pin)
                row(plane, "insertion mean", insertion[0])
                row(plane, "insertion min", insertion[1])
                row(plane, "insertion max", insertion[2])
                if banks:
                    row(plane, "bank insertion mean", statistics.mean(banks) - pin)
                if top_mean is not None:
                    lead = top_mean - pin
                    row(plane, "lead of the top tree", lead)
                    row(plane, "insertion less lead", insertion[0] - lead)

            # registers joined through the plane's pins
            boundaries = crossings.get(plane, {})
            worst = None
            plane_side = set()
            top_side = set()
            for boundary, sides in boundaries.items():
                launch = [arrival[name] for name in sides["launch"] if name in arrival]
                capture = [arrival[name] for name in sides["capture"] if name in arrival]
                for name in sides["launch"] + sides["capture"]:
                    (plane_side if name.startswith(plane + "/") else top_side).add(name)
                if not launch or not capture:
                    continue
                for skew in (max(capture) - min(launch), min(capture) - max(launch)):
                    if worst is None or abs(skew) > abs(worst[0]):
                        worst = (skew, boundary)
            if worst is None:
                verdict.item(f"crossing/{plane}/{where}", False,
                             f"no clocked register pair was found through the pins of {plane}")
            else:
                verdict.item(f"crossing/{plane}/{where}", abs(worst[0]) <= arguments.crossing_limit,
                             f"{len(plane_side)} plane and {len(top_side)} top registers across {len(boundaries)} pins, "
                             f"worst pair {worst[0]:+.3f} ns (capture less launch) through {worst[1]}, "
                             f"against {arguments.crossing_limit:.3f} ns")
                union = [arrival[name] for name in plane_side | top_side if name in arrival]
                row(plane, "crossing plane registers", len(plane_side))
                row(plane, "crossing top registers", len(top_side))
                row(plane, "crossing register spread", spread(union))
                row(plane, "crossing worst pair", abs(worst[0]), arguments.crossing_limit,
                    "PASS" if abs(worst[0]) <= arguments.crossing_limit else "FAIL")

            lines.append(f"{plane:10} {len(registers):5} {shown(register_spread):>7} {shown(spread(banks)):>7} "
                         f"{shown(spread(registers + banks)):>7} {shown(pin):>7} "
                         + " ".join(f"{shown(value):>8}" for value in (insertion or (None, None, None)))
                         + f" {shown(lead):>7} {shown(None if worst is None else abs(worst[0])):>7}")

            # earliest and latest sinks of the plane
            ordered = sorted(members, key=lambda sink: sink["arrival"])
            count = min(arguments.extremes, len(ordered))
            for order, chosen in (("earliest", ordered[:count]), ("latest", ordered[::-1][:count])):
                for rank, sink in enumerate(chosen, start=1):
                    extremes.append([arguments.mode, corner, plane, order, rank, sink["pin"], sink["kind"],
                                     sink["cell"], sink["driver"], f"{sink['arrival']:.3f}"])

        lines.append(f"{'top':10} {len(top):5} {shown(top_spread):>7} {'-':>7} {'-':>7} {'-':>7} "
                     f"{'-':>8} {'-':>8} {'-':>8} {'-':>7} {'-':>7}")
        report.append((corner, lines))

    # place of the listed sinks in the plane
    if arguments.plane_def:
        wanted = {re.sub(r"^u_plane\d+/", "", entry[5]).rsplit("/", 1)[0] for entry in extremes}
        wanted |= {re.sub(r"^u_plane\d+/", "", entry[8]) for entry in extremes}
        if not os.path.exists(arguments.plane_def):
            verdict.item("placement", False, f"{arguments.plane_def} is missing")
            places = {}
        else:
            progress(f"skew: placing the listed sinks from {arguments.plane_def}")
            places = read_placements(arguments.plane_def, wanted)
        for entry in extremes:
            inst = re.sub(r"^u_plane\d+/", "", entry[5]).rsplit("/", 1)[0]
            driver = re.sub(r"^u_plane\d+/", "", entry[8])
            entry.extend(f"{value:.1f}" if value is not None else "-"
                         for value in (places.get(inst, (None, None)) + places.get(driver, (None, None))))

    # tables and text report
    header = ["mode", "corner", "group", "figure", "ns", "limit_ns", "result"]
    generated = "# generated by checks/clock_skew.py from the sessions of checks/clock_skew.tcl"
    with open(os.path.join(arguments.dir, "summary.tsv"), "w") as stream:
        stream.write(generated + "\n")
        stream.write("\t".join(header) + "\n")
        for entry in summary:
            stream.write("\t".join(str(value) for value in entry) + "\n")
    with open(os.path.join(arguments.dir, "extremes.tsv"), "w") as stream:
        stream.write(generated + "\n")
        columns = ["mode", "corner", "plane", "order", "rank", "pin", "kind", "cell", "driver", "arrival_ns"]
        if arguments.plane_def:
            columns += ["x_um", "y_um", "driver_x_um", "driver_y_um"]
        stream.write("\t".join(columns) + "\n")
        for entry in extremes:
            stream.write("\t".join(str(value) for value in entry) + "\n")
    with open(os.path.join(arguments.dir, "report.txt"), "w") as stream:
        stream.write(f"Clock arrivals in {arguments.mode} mode, generated by checks/clock_skew.py\n\n")
        stream.write("Arrivals are the mean of the early and late arrival, in ns. Spreads are max - min.\n"
                     "Insertion counts from the plane's clock pin; lead is the top's register mean less that pin.\n"
                     "Cross is the largest difference between a plane and a top register joined through the plane's pins.\n"
                     f"Limits: plane {arguments.plane_limit:.3f}, top {arguments.top_limit:.3f}, "
                     f"cross {arguments.crossing_limit:.3f}.\n")
        for pattern, reason in zip(arguments.exception, arguments.exception_reason):
            stream.write(f"Top pairs of {pattern} are left out of the top's limit: {reason}\n")
        for corner, lines in report:
            stream.write(f"\n{corner}\n")
            stream.write("\n".join(lines) + "\n")

    for corner, lines in report:
        print(f"\n{corner}")
        print("\n".join(lines))
    print()
    verdict.finish()


if __name__ == "__main__":
    main()
