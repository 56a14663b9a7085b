# Top clock tree

source [file join [file dirname [info script]] settings.tcl]
stage_begin cts

open_checkpoint place
read_constraints

# IHP's fanout limit of 8 binds the leaves of the tree too
clock_tree_synthesis {*}[tool_options clock_tree_synthesis] -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -distance_between_buffers $CTS_BUF_DISTANCE
if {[llength $CTS_REGISTER_DELAY_CELLS] > 0} {
  top_delay_register_branch $CTS_REGISTER_DELAY_CELLS
}
detailed_placement
global_connect
report_cts > [report_file cts_tree.rpt]

# Repair setup in the functional mode, and hold with test_mode and scan_en
# free, so that shift paths get hold cells too.
read_constraints_with_tree
read_constraints $FUNC_SDC_FILE
estimate_parasitics -placement
top_align_axi_clock $AXI_GATE_CLOCK_PIN $AXI_DIVIDER_CLOCK_PIN $AXI_MUX_TEST_PIN $AXI_MUX_TEST_LEAD axi_clk clk \
  $AXI_CLOCK_REACH $AXI_CLOCK_PAD $AXI_DIVIDER_SCAN_DELAY
detailed_placement
estimate_parasitics -placement
top_clock_late_sinks clk $CTS_LATE_SINK $AXI_CLOCK_REACH $AXI_CLOCK_PAD $CTS_CLUSTER_SIZE
detailed_placement
estimate_parasitics -placement
top_clock_late_gates clk $GATE_CLOCK_TOLERANCE $GATE_CLOCK_REACH
detailed_placement
estimate_parasitics -placement
hold_spare_flops 1
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports {test_mode scan_en}]
top_output_hold_margin $OUTPUT_HOLD_PORTS $OUTPUT_HOLD_MARGIN
top_north_hold_margin $NORTH_HOLD_INPUTS $NORTH_HOLD_OUTPUTS $NORTH_HOLD_MARGIN $NORTH_HOLD_OUTPUT_MARGIN
set held [top_hold_input_buffers $HOLD_KEEP_INPUTS 1]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
top_hold_input_buffers $HOLD_KEEP_INPUTS 0
puts "hold: $held input buffers kept as they are"
hold_spare_flops 0
read_constraints_with_tree
read_constraints $FUNC_SDC_FILE
top_fence_north_cells
detailed_placement
global_connect
top_connect_cell_supplies
check_placed
top_check_clamps $CLAMP_DISTANCE_LIMIT
check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
foreach corner $CORNERS {
  top_report_plane_clocks cts clk $corner $PLANE_LIBS($corner)
}
report_area_summary cts
top_center_utilization cts
report_timing_summary cts

save_checkpoint cts
stage_end
