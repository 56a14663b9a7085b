# Plane partition (nif_plane), instantiated four times in nif_top.
# Port budgets of the partition are derived in the plan and kept in the
# partition's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the estimate of 14,000 cells

[limits]
ir_drop_pct = 0.6                  # partition share of the 1.6% (2% at 1.25x power)

# The 1,200 MT/s grade: 150 MHz core clock (6.666 ns, rounded down)
[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: the banks and cells at the specification's 52%
# utilization give about 955,000 um2; the bound admits 51% (rounded up)
[[goal]]
figure = "die_area_um2"
max = 973000
