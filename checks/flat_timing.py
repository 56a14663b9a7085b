"""Flat timing verdict over every mode and corner"""

import argparse
import os

from port_budgets import budget_of, read_budgets
from verdict import Verdict, progress


def read_summary(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            if line.strip():
                key, value = line.rstrip("\n").split("\t")
                values[key] = value
    return values


def slack(values, key):
    value = values.get(key)
    if value is None:
        raise KeyError(key)
    return None if value == "none" else float(value)


def judge_links(verdict, path, budgets, where):
    """Each plane's south links against the budget of their port's group"""
    ports_path = os.path.join(os.path.dirname(path), "link_ports.tsv")
    for needed in (path, ports_path):
        if not os.path.exists(needed):
            verdict.item(f"links/{where}", False, f"{needed} is missing")
            return
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            if line.strip():
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if len(rows) != 8:
        verdict.item(f"links/{where}", False, f"{path} holds {len(rows)} rows, not 8")
        return
    links = {}
    with open(ports_path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            if line.strip():
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                links.setdefault((row["plane"], row["direction"]), []).append(row)
    for row in rows:
        key = f"links/{where}/{row['plane']}/{row['direction']}"
        ports = links.get((row["plane"], row["direction"]), [])
        if row["worst"] == "none" or not ports:
            verdict.item(key, False, "no timed south link")
            continue
        worst = None
        for port in ports:
            if port["link"] == "none":
                continue
            budget = budget_of(budgets, port["port"], row["direction"])
            if budget is None:
                verdict.item(key, False, f"{port['port']} has no budget in the plane's configuration")
                worst = None
                break
            margin = budget - float(port["link"])
            if worst is None or margin < worst[0]:
                worst = (margin, port["port"], float(port["link"]), budget)
        if worst is None:
            continue
        margin, name, delay, budget = worst
        verdict.item(key, margin >= 0.0,
                     f"least room {margin:+.3f} ns on {name} ({delay:.3f} ns against {budget:.2f} ns); "
                     f"longest {row['direction']} link {float(row['worst']):.3f} ns ({row['port']})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with one MODE_CORNER folder each")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--stopped", nargs="*", default=[],
                        help="modes whose plane clocks are stopped, so the pointer link has no path")
    parser.add_argument("--setup-bound", type=float, default=0.0, help="least setup slack, ns")
    parser.add_argument("--hold-bound", type=float, default=0.0, help="least hold slack, ns")
    parser.add_argument("--plane-config", help="the plane's sign-off configuration, for its south port budgets")
    arguments = parser.parse_args()

    budgets = None
    if arguments.plane_config:
        budgets = read_budgets(arguments.plane_config)

    verdict = Verdict("flat timing")
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.dir, f"{mode}_{corner}", "summary.tsv")
            where = f"{mode}/{corner}"
            if not os.path.exists(path):
                verdict.item(f"run/{where}", False, f"{path} is missing; the session failed or did not run")
                continue
            progress(f"flat: reading {path}")
            try:
                values = read_summary(path)
                setup_wns, setup_tns = slack(values, "setup_wns"), slack(values, "setup_tns")
                setup_worst = slack(values, "setup_worst")
                hold_worst, hold_tns = slack(values, "hold_worst"), slack(values, "hold_tns")
                stages = {stage: (slack(values, f"{stage}_setup"), slack(values, f"{stage}_hold"))
                          for stage in ("link", "hazard", "direct")}
            except (KeyError, ValueError) as error:
                verdict.item(f"run/{where}", False, f"{path} is incomplete ({error})")
                continue
            if values.get("finished") != "yes":
                verdict.item(f"run/{where}", False, f"{path} has no closing line: the session did not finish")
                continue
            if setup_worst is None or hold_worst is None:
                verdict.item(f"run/{where}", False, "no path was timed")
                continue

            rows.append((mode, corner, setup_wns, setup_tns, hold_worst, hold_tns, *stages["link"], *stages["hazard"]))
            verdict.item(f"setup/{where}", setup_worst >= arguments.setup_bound,
                         f"WNS {setup_wns:.3f} ns, TNS {setup_tns:.3f} ns, worst slack {setup_worst:.3f} ns, "
                         f"bound {arguments.setup_bound:.3f} ns")
            verdict.item(f"hold/{where}", hold_worst >= arguments.hold_bound,
                         f"worst slack {hold_worst:.3f} ns, TNS {hold_tns:.3f} ns, bound {arguments.hold_bound:.3f} ns")

            # The south links against the plane's budgets, at the slow corner
            if budgets is not None and mode == "func" and corner == "slow":
                judge_links(verdict, os.path.join(arguments.dir, f"{mode}_{corner}", "links.tsv"), budgets, where)

            # The link has no path only where the plane clocks are stopped.
            link_setup, link_hold = stages["link"]
            if link_setup is None or link_hold is None:
                verdict.item(f"pointers/{where}", mode in arguments.stopped,
                             "no path from the plane pointer registers" +
                             (", as the plane clocks are stopped" if mode in arguments.stopped else ""))
            else:
                verdict.item(f"pointers/{where}", min(link_setup, link_hold) >= 0,
                             f"plane pointer registers to the sequencer: setup {link_setup:.3f} ns, hold {link_hold:.3f} ns")

            hazard_setup, hazard_hold = stages["hazard"]
            if hazard_setup is None or hazard_hold is None:
                verdict.item(f"hazard/{where}", False, "no path from the pointer and head registers into the issue register")
            else:
                verdict.item(f"hazard/{where}", min(hazard_setup, hazard_hold) >= 0,
                             f"pointer and head registers to the issue register: setup {hazard_setup:.3f} ns, hold {hazard_hold:.3f} ns")

            # A path straight from a plane into the issue register would
            # mean that the pointer bundle is no longer registered at the top.
            direct_setup, direct_hold = stages["direct"]
            if direct_setup is not None or direct_hold is not None:
                worst = min(value for value in (direct_setup, direct_hold) if value is not None)
                verdict.item(f"direct/{where}", worst >= 0,
                             f"plane pointer registers straight into the issue register, worst {worst:.3f} ns")

    def shown(value):
        return "-" if value is None else f"{value:.3f}"

    if rows:
        print()
        print(f"{'mode':8} {'corner':6} {'WNS':>8} {'TNS':>8} {'hold':>8} {'hold TNS':>8}"
              f" {'ptr setup':>9} {'ptr hold':>9} {'haz setup':>9} {'haz hold':>9}")
        for row in rows:
            print(f"{row[0]:8} {row[1]:6} " + " ".join(f"{shown(value):>8}" for value in row[2:6]) + " " +
                  " ".join(f"{shown(value):>9}" for value in row[6:]))
        print()
    verdict.finish()


if __name__ == "__main__":
    main()
