# nif_top constraints

# The layout flow reads this file alone, with scan_en and test_mode free, so
# that shift paths get hold repair. Synthesis and sign-off read func.sdc or
# pl_off.sdc ahead of it, which hold them low.

set period 6.666

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock
# The AXI registers run on clk through a clock gate that passes every other
# rising edge, so their clock is high for half a core period.
set axi_root [get_pins u_clock_div.u_gate_axi.u_cell/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_root
# The axi_clk port carries the divider register's output, with even duty.
# Define the forwarded clock on the port, since the AXI fabric times its
# ports from that pin.
create_generated_clock -name axi_clk_pin -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 0.45 [get_clocks {axi_clk axi_clk_pin}]
set_clock_uncertainty -hold 0.05 [get_clocks {axi_clk axi_clk_pin}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports axi_* -filter "direction == output"]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Command-address and DQ
set south {ca_* dqi_* dqo_*}
set_input_delay {*}$core -max 3.0 [get_ports $south -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports $south -filter "direction == input"]
set_output_delay {*}$core -max 3.0 [get_ports $south -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports $south -filter "direction == output"]

# Page-buffer links and array commands of the four planes
set north {pb* ac*}
set_input_delay {*}$core -max 3.4 [get_ports $north -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports $north -filter "direction == input"]
set_output_delay {*}$core -max 3.4 [get_ports $north -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports $north -filter "direction == output"]

# AXI4-Lite, from the forwarded clock at its pin
set axi_inputs [get_ports axi_* -filter "direction == input && name != axi_rst_n"]
set axi_outputs [get_ports axi_* -filter "direction == output && name != axi_clk"]
set_input_delay -clock axi_clk_pin -max 7.5 $axi_inputs
set_input_delay -clock axi_clk_pin -min 0.0 $axi_inputs
set_output_delay -clock axi_clk_pin -max 7.5 $axi_outputs
set_output_delay -clock axi_clk_pin -min 0.0 $axi_outputs

# Test and power request
set other [expr {0.4 * $period}]
set_input_delay {*}$core -max $other [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max $other [get_ports {scan_out* pwr_sw_req}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out* pwr_sw_req}]

# Isolation enable
# The enable of the clamps into the top changes only while its plane is
# drained, which the isolation check of nif_top asserts in every testbench
# run, or when a core reset presets it, which clears every valid and state
# register behind those clamps at the same time. So in the cycle after it
# changes no register that is used takes a clamped output, and its paths
# through the clamps take two cycles.
# The north ports have clamps of their own, on registers set on a clock
# edge, and are timed in one cycle.
set iso_registers [get_cells u_power_ctrl.iso_q*]
set clamp_enables [get_pins {u_iso*.u_cell/A u_iso*_sts_idle.g_bit*.u_cell/B}]
set_multicycle_path 2 -setup -from $iso_registers -through $clamp_enables
set_multicycle_path 1 -hold -from $iso_registers -through $clamp_enables

# Asynchronous inputs
set asynchronous [get_ports {por_n rst_n axi_rst_n pwr_sw_ack}]
# Bound each by one core period instead of timing it to a clock, because each
# enters a synchronizer or an asynchronous clear.
set_max_delay $period -ignore_clock_latency -from $asynchronous
# Leave out their hold for the same reason.
set_false_path -hold -from $asynchronous
