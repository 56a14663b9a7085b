"""Top netlist with broken clamps, for the clamp check"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plane-lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design, _, _ = netlist.top_design(arguments.netlist, "nif_top", arguments.plane_lef, arguments.liberty)
    module = design.module
    instances = module.instances

    def pin_net(instance, pin):
        return instances[instance][1][pin]

    # give the valid of plane 0's read data a second load
    net = pin_net("u_plane0", "xr_valid")[0]
    instances["static_bad_extra_load"] = ("sg13g2_buf_1", {"A": [net], "X": ["static_bad_extra_net"]})
    print(f"static: {net} from u_plane0/xr_valid also drives static_bad_extra_load")

    # buffer the command ready of plane 1 before its clamp
    net = pin_net("u_plane1", "cmd_ready")[0]
    instances["u_plane1"][1]["cmd_ready"] = ["static_bad_buffered"]
    instances["static_bad_buffer"] = ("sg13g2_buf_2", {"A": ["static_bad_buffered"], "X": [net]})
    print(f"static: u_plane1/cmd_ready reaches its clamp through static_bad_buffer")

    # clamp sts_idle of plane 2 with an AND, which passes data only while the enable is high
    clamp = "u_iso2_sts_idle.g_bit[0].u_cell"
    instances[clamp] = ("sg13g2_and2_1", instances[clamp][1])
    print(f"static: {clamp} is an sg13g2_and2_1")

    # leave the request valid of plane 3 open
    instances["u_plane3"][1]["pb_tx_valid"] = []
    print("static: u_plane3/pb_tx_valid is left open")

    # swap two bits of the drain column of plane 0
    bits = pin_net("u_plane0", "ptr_drain_col")
    bits[-1], bits[-2] = bits[-2], bits[-1]
    print("static: u_plane0/ptr_drain_col[0] and [1] swap their clamps")

    netlist.write_module(module, arguments.out)
    print(f"static: wrote {arguments.out}")


if __name__ == "__main__":
    main()
