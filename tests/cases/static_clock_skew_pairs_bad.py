#!/usr/bin/env python3
# Clock skew pairs, bad input

import os
import sys

folder = os.path.join(sys.argv[1], "func_slow")
os.makedirs(folder, exist_ok=True)

# arrivals in ns, written as early and late 0.3 ns apart
sinks = [
    ("u_por_sync.sync_q$_DFF_PN0_/CLK", "top", "register", 5.45),
    ("u_power_ctrl.state_q[0]$_DFFE_PP0P_/CLK", "top", "register", 5.45),
    ("u_dq_xbar.dqo_data_q[20]$_DFF_P_/CLK", "top", "register", 5.45),
    ("u_sequencer.cmd_valid_q[0]$_DFF_PP0_/CLK", "top", "register", 5.40),
    ("u_sequencer.entry_valid_q[5]$_DFFE_PP0P_/CLK", "top", "register", 5.67),
    ("u_power_ctrl.iso_q[3]$_DFF_PP1_/CLK", "top", "register", 5.34),
    # the divider, clocked early as the layout places it
    ("u_clock_div.divider_q$_DFF_PP0_/CLK", "top", "register", 4.33),
    ("u_plane0/u_cmd_buffer.in_ready$_SDFF_PP0_/CLK", "u_plane0", "register", 5.38),
    ("u_plane0/u_cmd_buffer.count[0]$_SDFF_PP0_/CLK", "u_plane0", "register", 5.42),
    ("u_plane0/u_cache.g_bank[0].u_bank.u_macro/A_CLK", "u_plane0", "bank", 5.39),
]

# pairs joined by a path, launch then capture
top_pairs = [
    ("u_por_sync.sync_q$_DFF_PN0_/CLK", "u_clock_div.divider_q$_DFF_PP0_/CLK"),
    ("u_power_ctrl.state_q[0]$_DFFE_PP0P_/CLK", "u_clock_div.divider_q$_DFF_PP0_/CLK"),
    ("u_clock_div.divider_q$_DFF_PP0_/CLK", "u_dq_xbar.dqo_data_q[20]$_DFF_P_/CLK"),
    ("u_por_sync.sync_q$_DFF_PN0_/CLK", "u_sequencer.cmd_valid_q[0]$_DFF_PP0_/CLK"),
    # 0.33 ns of skew away from the divider, which the check must still fail
    ("u_sequencer.entry_valid_q[5]$_DFFE_PP0P_/CLK", "u_power_ctrl.iso_q[3]$_DFF_PP1_/CLK"),
]

crossing = [
    ("u_plane0", "u_plane0/cmd_ready", "launch", "u_plane0/u_cmd_buffer.in_ready$_SDFF_PP0_/CLK"),
    ("u_plane0", "u_plane0/cmd_ready", "capture", "u_sequencer.cmd_valid_q[0]$_DFF_PP0_/CLK"),
    ("u_plane0", "u_plane0/cmd_valid", "launch", "u_sequencer.cmd_valid_q[0]$_DFF_PP0_/CLK"),
    ("u_plane0", "u_plane0/cmd_valid", "capture", "u_plane0/u_cmd_buffer.count[0]$_SDFF_PP0_/CLK"),
]


def write(name, rows):
    with open(os.path.join(folder, name), "w") as stream:
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


# write the session's tables
cells = {"register": "sg13g2_sdfrbpq_1", "bank": "RM_IHPSG13_1P_256x64_c2_bm_bist"}
write("sinks.tsv", [("pin", "level", "kind", "cell", "clock", "early", "late", "driver")] +
      [(pin, level, kind, cells[kind], "clk", f"{arrival - 0.15:.6f}", f"{arrival + 0.15:.6f}", "clkbuf_leaf_0_clk")
       for pin, level, kind, arrival in sinks])
write("plane_pins.tsv", [("plane", "pin", "clock", "early", "late"), ("u_plane0", "u_plane0/clk", "clk", 2.71, 3.04)])
write("crossing.tsv", [("plane", "boundary", "side", "sink")] + crossing)
write("top_pairs.tsv", [("launch", "capture")] + top_pairs)
write("session.tsv", [("mode", "func"), ("corner", "slow"), ("sinks", len(sinks)), ("plane_pins", 1),
                      ("crossing", len(crossing)), ("top_pairs", len(top_pairs)), ("planes", "u_plane0")])
print(f"skew: wrote the bad pairs into {folder}")
