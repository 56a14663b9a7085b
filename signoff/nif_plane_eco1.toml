# Release 1.1 of the plane: the ECO of eco/ on the routed release 1.0 layout
include = "signoff/nif_plane.limits.toml"
name = "nif_plane-eco1"
design = "build/eco1/designs/nif_plane.json"

[files]
synth = "build/eco1/synth/nif_plane/synth.v"
def = "build/eco1/nif_plane/final.def"
gds = "build/eco1/nif_plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nif_plane/func.sdc", "constraints/nif_plane/nif_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nif_plane/shift.sdc"]

# Port budgets of the partition, from the Port budgets table of the specification
[[timing.port]]
name = ["cmd_*", "xw_*", "xr_*", "ptr_*", "sts_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["pb_*", "ac_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by placement; the RTL ties the scan outputs low"

# The ECO starts from the routed release 1.0 layout (P-04), which make
# rebuilds from committed files. Only the new cells are placed, so no start
# cell may move; the cells that the patch replaces are removed, and each is
# named below. The plane's ports, pins, pin order and outline stay.
[frozen]
start = "build/nif_plane/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = ["_23691_"]
reason = "the ECO removes the gates of the old fan-in cones of the read data and error registers, which drive nothing once those registers take their new cones"

# Cells added, at most twice the size derived in the specification's Sizes
# section for release 1.1 (51 registers and about 163 gates, 214 cells)
[[goal]]
figure = "cells_added"
max = 428

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Exactly the cells listed under [frozen] are removed
[[goal]]
figure = "cells_removed"
max = 1

# Setup and hold slack no worse than release 1.0's (S-07: +0.613 ns and
# +0.077 ns) less 20 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.593

[[goal]]
figure = "hold_slack_ns"
min = 0.057

# The plane is tested where it stands, so its power is that of the top's workload
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]"]
reason = "the register bus is 32 bits wide, and no writable plane field reaches above bit 19 (FAIL_LIMIT)"
