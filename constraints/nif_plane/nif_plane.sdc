# nif_plane constraints

# The layout flow reads this file alone, with scan_en free, so that shift
# paths get hold repair. Synthesis and the functional mode of sign-off read
# func.sdc ahead of it, which holds scan_en low.

set period 6.666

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

# South links to the top, by what stands behind the port in the plane: the
# start compare behind cmd_col, the handshake logic behind the valid and
# ready inputs, and a register alone behind the rest (Port budgets)
set compare {cmd_col*}
set handshake {cmd_valid xw_valid xr_ready}
set direct {cmd_op* cmd_tag* cmd_page* cmd_count* cmd_ready xw_data* xw_ready xr_valid xr_data* ptr_* sts_* reg_*}
set_input_delay {*}$core -max 3.35 [get_ports $compare]
set_input_delay {*}$core -max 3.6 [get_ports $handshake]
set_input_delay {*}$core -max 4.4 [get_ports $direct -filter "direction == input"]
set_output_delay {*}$core -max 4.4 [get_ports $direct -filter "direction == output"]
set south [concat $compare $handshake $direct]
set_input_delay {*}$core -min 0.0 [get_ports $south -filter "direction == input"]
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
