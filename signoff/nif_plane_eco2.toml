# Release 1.3 of the plane: ECO 2 made in the metal layers on the spare
# cells of the routed release 1.2.2 layout
include = "signoff/nif_plane.limits.toml"
name = "nif_plane-eco2"
design = "build/eco2/designs/nif_plane.json"

# The patched RTL is synthesized only as the reference for equivalence
[files]
synth = "build/eco2/synth/nif_plane_ref/synth.v"
def = "build/eco2/nif_plane/final.def"
gds = "build/eco2/nif_plane/final.gds"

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
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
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

# The plane is tested where it stands, so its power is that of the top's workload
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]"]
reason = "the register bus is 32 bits wide, and no writable plane field reaches above bit 19 (FAIL_LIMIT)"

# Every base layer of the routed release 1.2.2 layout stays: the ECO only
# rewires spare cells in Metal1 to Metal5, so no cell, fill, pin, port or
# clock tree branch may differ, and the supply grid on TopMetal1 stays
[frozen]
start = "build/nif_plane/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change on the spares of release 1.2.2, whose masks below Metal1 and on the top metals are reused"

# Setup margin of the specification over the sign-off bar, so that the
# new read path through the spares costs the plane no margin
[[goal]]
figure = "setup_slack_ns"
min = 0.15

# Hold margin of the specification over the sign-off bar, which the new
# nets must keep at the fast corner without new delay cells
[[goal]]
figure = "hold_slack_ns"
min = 0.05
