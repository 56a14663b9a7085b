# nif_plane scan shift

set period 40.0

# Hold the block in shift, with every register on clk
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port at 40% of the shift clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
