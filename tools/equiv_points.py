"""Equivalence points that differ between two netlists

Runs the equivalence checker with registers paired by name and writes the
registers whose next state differs, one a line (an output port as
'output NAME'). Exits 0 when the netlists are equivalent, 1 when the list
holds every difference, and 2 when the check gave no complete answer.

    python3 tools/equiv_points.py --golden A.v --candidate B.v --top T --lib X.lib .. --work DIR --out points.txt
"""

import argparse
import fnmatch
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="inputs held, as NAME=VALUE")
    parser.add_argument("--ignore", nargs="*", default=[], help="outputs whose differences do not count")
    parser.add_argument("--dead", nargs="*", default=[],
                        help="candidate registers that may stay without partner where the checker finds them dead")
    arguments = parser.parse_args()

    # the checker refuses inputs in its own folder
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(arguments.golden, os.path.join(work, "in", "golden.v"))
    shutil.copy(arguments.candidate, os.path.join(work, "in", "candidate.v"))
    libraries = ", ".join(os.path.abspath(path) for path in arguments.lib)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("input_paths: [in/golden.v, in/candidate.v]\n")
        job.write("verilog_design1_top: %s\nverilog_design2_top: %s\n" % (arguments.top, arguments.top))
        job.write("liberty_files: [%s]\n" % libraries)
        job.write("registers: paired\nclock: %s\n" % arguments.clock)
        job.write("max_reported_differences: 100000\nthreads: %s\n" % arguments.threads)
        if arguments.constant:
            job.write("constants: {%s}\n" % ", ".join(c.replace("=", ": ") for c in arguments.constant))
        job.write("report_json: report.json\nlog_file: check.log\n")
    equiv = os.environ.get("EQUIV", "eqcheck").split()
    status = subprocess.run(equiv + ["--config", "job.yaml"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    try:
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError) as error:
        print("equiv: no report from the check (%s), exit %d" % (error, status))
        sys.exit(2)

    verdict = report.get("verdict")
    if verdict == "EQUIVALENT" and status == 0:
        open(arguments.out, "w").close()
        print("equiv: %s and %s are equivalent" % (arguments.golden, arguments.candidate))
        sys.exit(0)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    unmatched = diagnosis.get("unmatched") or []
    dead = [entry for entry in unmatched if entry.get("design") == "candidate" and entry.get("cause") == "dead" and
            any(fnmatch.fnmatchcase(entry.get("register", ""), pattern) for pattern in arguments.dead)]
    if dead:
        unmatched = [entry for entry in unmatched if entry not in dead]
        print("equiv: %d dead candidate registers without partner, as allowed (%s)" % (len(dead), " ".join(arguments.dead)))
    if verdict != "NOT-EQUIVALENT" or diagnosis.get("undecided") or \
            diagnosis.get("failing_found", 0) != len(failing) or (not failing and not unmatched):
        print("equiv: verdict %s, exit %d, %s of %s points listed, %s undecided: no complete list" %
              (verdict, status, len(failing), diagnosis.get("failing_found"), diagnosis.get("undecided")))
        sys.exit(2)
    points = set()
    for entry in failing:
        candidate = entry["candidate"]
        if ":" in candidate:
            points.add(candidate.rpartition(":")[0])
        elif not any(fnmatch.fnmatchcase(candidate, pattern) for pattern in arguments.ignore):
            points.add("output " + candidate)
    if not points and not unmatched:
        open(arguments.out, "w").close()
        print("equiv: %s and %s differ only at %s" % (arguments.golden, arguments.candidate, " ".join(arguments.ignore)))
        sys.exit(0)
    with open(arguments.out, "w") as handle:
        for point in sorted(points):
            handle.write(point + "\n")
    print("equiv: %d points differ, %d registers without partner, listed in %s" %
          (len(points), len(unmatched), arguments.out))
    sys.exit(1)


if __name__ == "__main__":
    main()
