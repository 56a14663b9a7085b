# nif_plane constraints

# The layout flow reads this file alone, with scan_en free, so that shift
# paths get hold repair. Synthesis and the functional mode of sign-off read
# func.sdc ahead of it, which holds scan_en low.

set period 7.5

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads, as at the top's ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# South links to the top: command, crossbar, pointers, status, register bus.
# The budget is the top's longest link (3.56 ns in release 1.1), rounded up.
set south {cmd_* xw_* xr_* ptr_* sts_* reg_*}
set_input_delay {*}$core -max 3.6 [get_ports $south -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports $south -filter "direction == input"]
set_output_delay {*}$core -max 3.6 [get_ports $south -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports $south -filter "direction == output"]

# Page buffer and array controller, through the top's clamps and north buffers
set north {pb_* ac_*}
set_input_delay {*}$core -max 3.8 [get_ports $north -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports $north -filter "direction == input"]
set_output_delay {*}$core -max 3.8 [get_ports $north -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports $north -filter "direction == output"]

# Reset and scan
set other [expr {0.4 * $period}]
set_input_delay {*}$core -max $other [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core -max $other [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
