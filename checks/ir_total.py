"""IR drop of both levels added per supply net"""

import argparse
import hashlib
import json
import os
import re

from verdict import Verdict, progress

# Each supply of the block, with the level nets whose drops add up on it
SHARES = {
    "VDD_PL": [("plane", "VDD"), ("top", "VDD_PL")],
    "VSS": [("plane", "VSS"), ("top", "VSS")],
    "VDD_AON": [("top", "VDD_AON")],
}


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def level_drops(verdict, level, path, root):
    """{net: millivolts} from the ir check of one level's sign-off report, or None."""
    if not os.path.exists(path):
        verdict.item(f"report/{level}", False, f"{path} is missing: run the sign-off of this level first")
        return None
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        verdict.item(f"report/{level}", False, f"{path} cannot be read: {error}")
        return None

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        skipped = "left out of that run" if "ir" in report.get("not_run", []) else "not in it"
        verdict.item(f"report/{level}", False, f"{path} has no ir check ({skipped}); run the whole sign-off")
        return None

    # A report of an older layout than the one built now says nothing.
    stale = []
    for name, recorded in report.get("inputs", {}).items():
        if name.endswith(".def"):
            here = os.path.join(root, name)
            if not os.path.exists(here) or digest(here) != recorded:
                stale.append(name)
    if stale:
        verdict.item(f"report/{level}", False, f"{path} was made from another {', '.join(stale)} than the one built now")
        return None

    drops = {}
    faults = []
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        found = re.search(r"([-+0-9.eE]+) mV", item.get("text", ""))
        if not found:
            faults.append(f"{net}: {item.get('text', 'no text')}")
            continue
        drops[net] = float(found.group(1))
    if faults or not drops:
        verdict.item(f"report/{level}", False,
                     f"the ir check of {path} measured no drop for {'; '.join(faults) or 'any net'} (status {ir.get('status')})")
        return None

    # The figure is the worst net, which the items must agree with to their rounding.
    figure = report.get("figures", {}).get("ir_drop_mv")
    worst = max(drops.values())
    if figure is not None and abs(figure - worst) > 0.01 * max(abs(figure), 1.0):
        verdict.item(f"report/{level}", False, f"ir_drop_mv is {figure:.3f} mV, but the worst net gives {worst:.3f} mV")
        return None
    verdict.item(f"report/{level}", True, ", ".join(f"{net} {value:.3g} mV" for net, value in sorted(drops.items())) +
                 f" at the workload's power, ir check {ir.get('status')}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane", required=True, help="report.json of the plane's sign-off")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--root", default=".", help="folder that the reports' input paths start from")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the target over the workload's")
    parser.add_argument("--limit-mv", type=float, default=24.0)
    arguments = parser.parse_args()

    verdict = Verdict("ir total")
    progress(f"ir: reading {arguments.plane} and {arguments.top}")
    levels = {
        "plane": level_drops(verdict, "plane", arguments.plane, arguments.root),
        "top": level_drops(verdict, "top", arguments.top, arguments.root),
    }
    if None in levels.values():
        verdict.finish()

    progress(f"ir: drops scaled by {arguments.scale} to the target power, limit {arguments.limit_mv:g} mV")
    for supply, shares in SHARES.items():
        parts = []
        total = 0.0
        missing = []
        for level, net in shares:
            if net not in levels[level]:
                missing.append(f"{net} of the {level}")
                continue
            value = levels[level][net] * arguments.scale
            parts.append(f"{level} {net} {value:.2f}")
            total += value
        if missing:
            verdict.item(f"drop/{supply}", False, f"no drop for {', '.join(missing)}")
            continue
        verdict.item(f"drop/{supply}", total <= arguments.limit_mv,
                     f"{total:.2f} mV ({' + '.join(parts)}) against {arguments.limit_mv:g} mV")
    verdict.finish()


if __name__ == "__main__":
    main()
