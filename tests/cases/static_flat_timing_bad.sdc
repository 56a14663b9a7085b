# Flat timing broken on purpose, read after the functional constraints

# Take more than half the period of clk as setup margin
set_clock_uncertainty -setup 4.0 [get_clocks clk]
# Take a nanosecond of hold margin
set_clock_uncertainty -hold 1.0 [get_clocks clk]
