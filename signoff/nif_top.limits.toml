# Block top (nif_top) with four nif_plane partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the estimate of 15,000 cells at the top

[limits]
ir_drop_pct = 1.0                  # top share of the 1.6% (2% at 1.25x power)

# The 1,200 MT/s grade: 150 MHz core clock (6.666 ns, rounded down) and
# the AXI clock divided from it by two
[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = ["clk"]
modes = ["func", "pl_off"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["axi_clk*"]
modes = ["func", "pl_off"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["*"]
modes = ["func", "pl_off"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Command-address and DQ from the I/O and PHY strip. The outside budgets
# stay in ns at the faster grade: they are the neighbours' clock-to-output
# and wire times, which a shorter period does not shorten
[[timing.port]]
name = ["ca_*", "dqi_*", "dqo_*"]
modes = ["func", "pl_off"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Page-buffer links and array command ports of the four planes
[[timing.port]]
name = ["pb*", "ac*"]
modes = ["func", "pl_off"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite, timed from the forwarded AXI clock at its pin
[[timing.port]]
name = ["axi_*"]
modes = ["func", "pl_off"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 50

# Remaining ports, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "pl_off", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Sustained DQ throughput, printed by the streaming runs of the testbench
[[goal]]
figure = "bench_min_dq_beats_per_cycle"
min = 1.0

# Data-out latency without contention, printed by the latency run
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 12

# Outline at RTL freeze: four planes at 52% utilization, two 40 um
# channels, the center, the south channel and the north rows, with the
# planes' allowance at 51% utilization
[[goal]]
figure = "die_area_um2"
max = 5420000
