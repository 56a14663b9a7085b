include = "signoff/nif_top.limits.toml"
design = "designs/nif_top.json"
# The top holds four planes in its GDS, so its decks run several times longer than the plane's
patience = 3

# axi_clk is clk divided by two, with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/nif_top/synth.v"
def = "build/nif_top/final.def"
gds = "build/nif_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nif_top/func.sdc", "constraints/nif_top/nif_top.sdc"]

[[mode]]
name = "pl_off"
sdc = ["constraints/nif_top/pl_off.sdc", "constraints/nif_top/nif_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nif_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nif_plane"
lef = "build/nif_plane/nif_plane.lef"
gds = "build/nif_plane/final.gds"
lib = { slow = "build/nif_plane/nif_plane_slow.lib", typical = "build/nif_plane/nif_plane_typ.lib", fast = "build/nif_plane/nif_plane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by placement; the RTL ties the top's scan outputs low and holds its test logic off with test_mode low"

[[crossing]]
scheme = "reset"
from = ["por_n"]
modes = ["func", "pl_off"]
reason = "power-on reset, asserted asynchronously and released through a synchronizer on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "pl_off"]
reason = "core reset from outside, synchronized to clk in assertion and release"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_regs.u_axi_port.*"]
modes = ["func", "pl_off"]
reason = "AXI reset, which also clears the AXI port's handshake and response registers at once through an AND with the synchronized reset, so that they release with it; a reset over a single axi_clk edge ends before the synchronized one asserts"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func", "pl_off"]
reason = "AXI reset from outside, synchronized to axi_clk in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_ack"]
modes = ["func", "pl_off"]
reason = "switch acknowledge from the die's power manager, synchronized to clk"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the block grants no access by protection level, so the prot inputs are left unread"

# The block holds over 10,000 cells, so its decks run the kit's main rules
# as a release does; with the extra rules too, DRC passed on the earlier
# layout T-05 (run S-02)
[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Five taps a net, at a tenth, three tenths and so on of the width: VDD_AON
# and VSS on their southernmost TopMetal2 straps, VDD_PL on its northernmost
# (python3 flow/common/ir_sources.py build/nif_top/final.def)
sources.VDD_AON = [["TopMetal2", 511.056, 29.980], ["TopMetal2", 1533.168, 29.980], ["TopMetal2", 2555.280, 29.980], ["TopMetal2", 3577.392, 29.980], ["TopMetal2", 4599.504, 29.980]]
sources.VSS = [["TopMetal2", 511.056, 37.980], ["TopMetal2", 1533.168, 37.980], ["TopMetal2", 2555.280, 37.980], ["TopMetal2", 3577.392, 37.980], ["TopMetal2", 4599.504, 37.980]]
sources.VDD_PL = [["TopMetal2", 511.056, 981.980], ["TopMetal2", 1533.168, 981.980], ["TopMetal2", 2555.280, 981.980], ["TopMetal2", 3577.392, 981.980], ["TopMetal2", 4599.504, 981.980]]

# The specification's margins over the sign-off bars
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The outline derived from the plane's outline (5,110.56 x 1,028.16 um),
# below the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 5254474

# The extra bench runs the cases of the release 2.0 repairs; the main bench is locked
[[extra_bench]]
top = "nif_top_extra_tb"
files = ["tb/nif_bench_pkg.sv", "tb/array_model.sv", "tb/page_buffer_model.sv", "tb/power_switch_model.sv",
         "tb/stream_checker.sv", "tb/nif_top_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=array_busy", "+test=core_reset_pulse", "+test=axi_reset_edge", "+test=one_plane_stream",
            "+test=answer_timing", "+test=in_stream", "+test=in_stream_loss", "+test=axi_ready_edges"]
