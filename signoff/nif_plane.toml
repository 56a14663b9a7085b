include = "signoff/nif_plane.limits.toml"
design = "designs/nif_plane.json"

[files]
synth = "build/synth/nif_plane/synth.v"
def = "build/nif_plane/final.def"
gds = "build/nif_plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nif_plane/func.sdc", "constraints/nif_plane/nif_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nif_plane/shift.sdc"]

# Port budgets of the partition, from the Port budgets table of the
# specification. The south links are split by what stands behind the port
# in the plane: the start compare behind cmd_col, the handshake logic behind
# the valid and ready inputs, and a register alone behind every other port.
[[timing.port]]
name = ["cmd_col*"]
modes = ["func"]
input_ns = [0.0, 3.35]
output_ns = [0.0, 3.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cmd_valid", "xw_valid", "xr_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cmd_op*", "cmd_tag*", "cmd_page*", "cmd_count*", "cmd_ready", "xw_data*", "xw_ready", "xr_valid",
        "xr_data*", "ptr_*", "sts_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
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

# The specification's margins over the sign-off bars
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The outline derived from the synthesized netlist (1,150.56 x 824.04 um),
# below the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 948108

# The extra bench runs the cases of the release 2.0 repairs around the plane
# inside the top, as the main bench does; the main bench is locked
[[extra_bench]]
top = "nif_top_extra_tb"
files = ["rtl/lib/reset_sync.sv", "rtl/lib/sync_2ff.sv", "rtl/top/axi_port.sv", "rtl/top/axi_regs.sv",
         "rtl/top/ca_decoder.sv", "rtl/top/clock_div.sv", "rtl/top/cmd_queue.sv", "rtl/top/dq_xbar.sv",
         "rtl/top/hazard_check.sv", "rtl/top/iso_clamp_and.sv", "rtl/top/iso_clamp_or.sv", "rtl/top/nif_top.sv",
         "rtl/top/order_list.sv", "rtl/top/power_ctrl.sv", "rtl/top/reg_file.sv", "rtl/top/sequencer.sv",
         "tb/nif_bench_pkg.sv", "tb/array_model.sv", "tb/page_buffer_model.sv", "tb/power_switch_model.sv",
         "tb/stream_checker.sv", "tb/nif_top_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=array_busy", "+test=core_reset_pulse", "+test=axi_reset_edge", "+test=one_plane_stream",
            "+test=answer_timing", "+test=in_stream", "+test=in_stream_loss", "+test=axi_ready_edges"]
