"""Skew of the register pairs that the ECO's spare registers join

Reads the clock skew check's arrivals and top register pairs of each
corner and judges every pair with a spare register of the ECO against the
limit, as capture less launch on the late arrivals. Exits 1 when a pair
is over the limit or no pair is found.

    python3 flow/eco/new_pairs.py --skew-dir build/checks/ECO/skew --spares eco_spares.txt --limit 0.22
"""

import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skew-dir", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit", type=float, default=0.22)
    arguments = parser.parse_args()

    registers = [row["cell"] for row in csv.DictReader(open(arguments.spares), delimiter="\t")
                 if "sdf" in row["kind"]]
    failed = 0
    for corner in arguments.corners:
        folder = os.path.join(arguments.skew_dir, "%s_%s" % (arguments.mode, corner))
        late = {}
        for row in csv.DictReader(open(os.path.join(folder, "sinks.tsv")), delimiter="\t"):
            if row["late"] != "none":
                late.setdefault(row["pin"], []).append((row["clock"], float(row["late"])))
        pins = {register + "/CLK" for register in registers}
        pairs = [row for row in csv.DictReader(open(os.path.join(folder, "top_pairs.tsv")), delimiter="\t")
                 if row["launch"] in pins or row["capture"] in pins]
        if not pairs:
            print("FAIL pairs/%s: no pair joins %s" % (corner, " ".join(sorted(pins))))
            failed += 1
            continue
        skews = []
        for pair in pairs:
            for launch_clock, launch in late[pair["launch"]]:
                for capture_clock, capture in late[pair["capture"]]:
                    skews.append((capture - launch, pair["launch"], launch_clock, pair["capture"], capture_clock))
        worst = max(skews, key=lambda item: abs(item[0]))
        status = "PASS" if abs(worst[0]) <= arguments.limit else "FAIL"
        failed += status == "FAIL"
        print("%s pairs/%s: %d pairs of the new registers, worst %+.3f ns (capture less launch) from %s (%s) "
              "to %s (%s), against %.3f ns" % (status, corner, len(pairs), worst[0], worst[1], worst[2],
                                               worst[3], worst[4], arguments.limit))
    print("%s new register pairs" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
