#!/usr/bin/env python3
# Four-state reset of the synthesized top

import runner


def main():
    parser = runner.arguments("Four-state reset of the synthesized top")
    parser.add_argument("--top", required=True, help="synthesized netlist of nif_top, planes as black boxes")
    parser.add_argument("--plane", nargs="+", required=True, help="RTL or netlist of nif_plane")
    args = parser.parse_args()
    check = runner.Check("netsim-reset", "RESET", args)

    top_path, top = check.source(args.top, "top")
    check.say("planes from " + " ".join(args.plane))
    controls = runner.netlist.output_probes(top, f"{args.out}/outputs.svh")
    check.say(f"{len(controls)} control outputs: {' '.join(controls)}")

    passed = check.simulate("reset_x_tb.sv", [top_path] + args.plane, progress=("reset:",))
    check.finish(passed)


if __name__ == "__main__":
    main()
