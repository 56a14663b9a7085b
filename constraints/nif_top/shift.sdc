# nif_top scan shift

set period 40.0

# Hold the block in test mode, which replaces axi_clk by clk
set_case_analysis 1 [get_ports test_mode]
# Hold the scan enable on for shift
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# Define the forwarded clock on the axi_clk port, which carries clk in test mode.
create_generated_clock -name axi_clk_pin -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 0.22 [get_clocks axi_clk_pin]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk_pin]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports axi_* -filter "direction == output"]

# Every synchronous port at 40% of the shift clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
set inputs [get_ports * -filter "direction == input && name != clk && name != por_n \
  && name != rst_n && name != axi_rst_n && name != pwr_sw_ack"]
set outputs [get_ports * -filter "direction == output && name != axi_clk"]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Asynchronous inputs
# Bound each by one core period, as in the functional mode, instead of timing
# it to the shift clock, because each enters a synchronizer or, in test mode,
# reaches the registers' asynchronous clears directly.
set asynchronous [get_ports {por_n rst_n axi_rst_n pwr_sw_ack}]
set_max_delay 6.666 -ignore_clock_latency -from $asynchronous
# Leave out their hold and removal for the same reason.
set_false_path -hold -from $asynchronous
