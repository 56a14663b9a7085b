#!/usr/bin/env python3
# Off/on cycle of the planes on the netlists

import runner

PLANES = 4


def main():
    parser = runner.arguments("Off/on cycle of the planes on the netlists")
    parser.add_argument("--top", required=True, help="netlist of nif_top")
    parser.add_argument("--plane", required=True, help="netlist of nif_plane")
    parser.add_argument("--bench", nargs="+", required=True, help="package and models of the testbench")
    args = parser.parse_args()
    check = runner.Check("netsim-power", "POWER", args)

    top_path, top = check.source(args.top, "top")
    plane_path, plane = check.source(args.plane, "plane")
    planes = [f"u_plane{p}" for p in range(PLANES)]
    try:
        clamps, findings = runner.netlist.plane_probes(top, plane, planes, f"{args.out}/clamps.svh")
    except (KeyError, ValueError) as error:
        check.stop(f"cannot find the plane instances: {error}")
    for finding in findings:
        check.say(f"netlist: {finding}")
    per_plane = sum(width for _, width in plane.outputs())
    check.say(f"{len(clamps)} clamps for {PLANES} planes of {per_plane} output bits each")
    runner.netlist.output_probes(top, f"{args.out}/outputs.svh")
    check.say("models from " + " ".join(args.bench))

    passed = check.simulate("power_cycle_tb.sv", [top_path, plane_path] + args.bench, progress=("power:",))
    if findings and passed:
        check.say("the netlists break the power intent")
        passed = False
    check.finish(passed)


if __name__ == "__main__":
    main()
