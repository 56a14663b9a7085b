#!/usr/bin/env python3
# Scan shift through every chain of the routed netlists

import re

import runner

PLANES = 4


def chain_lengths(check, report, chains):
    lengths = [0] * chains
    try:
        with open(report) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2 or not re.fullmatch(r"\d+", words[0]) or int(words[0]) >= chains:
                    check.stop(f"{report}:{number}: cannot read '{line.strip()}'")
                lengths[int(words[0])] += 1
    except OSError as error:
        check.stop(f"cannot read the chain report: {error}")
    return lengths


def main():
    parser = runner.arguments("Scan shift through every chain of the routed netlists")
    parser.add_argument("--top", required=True, help="routed netlist of nif_top")
    parser.add_argument("--plane", required=True, help="routed netlist of nif_plane")
    parser.add_argument("--top-chains", required=True, help="scan chain report of the top")
    parser.add_argument("--plane-chains", required=True, help="scan chain report of the plane")
    args = parser.parse_args()
    check = runner.Check("netsim-scan", "SCAN", args)

    top_path, top = check.source(args.top, "top")
    plane_path, plane = check.source(args.plane, "plane")
    top_lengths = chain_lengths(check, args.top_chains, 4)
    plane_lengths = chain_lengths(check, args.plane_chains, 4)
    lengths = top_lengths + plane_lengths * PLANES
    check.say(f"chains in the reports: top {top_lengths}, each plane {plane_lengths}")

    planes = [f"u_plane{p}" for p in range(PLANES)]
    try:
        runner.netlist.plane_probes(top, plane, planes, f"{args.out}/clamps.svh")
    except (KeyError, ValueError) as error:
        check.stop(f"cannot find the plane instances: {error}")

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    passed = check.simulate("scan_shift_tb.sv", [top_path, plane_path], plusargs, progress=("scan:",))
    check.finish(passed)


if __name__ == "__main__":
    main()
