# Top global route

source [file join [file dirname [info script]] settings.tcl]
stage_begin grt

open_checkpoint cts
read_constraints_with_tree
read_constraints $FUNC_SDC_FILE

# Protect every plane input with a diode before routing. The abstract puts
# the gate of many inputs on an upper layer, and the router's antenna check
# then leaves out the top's wires below it, which sign-off counts.
set diodes [top_plane_input_diodes $ANTENNA_CELL]
set output_diodes [top_plane_output_diodes $ANTENNA_CELL $PLANE_LEF $EXPOSED_OUTPUT_AREA]
detailed_placement
global_connect
top_connect_cell_supplies
puts "routing: $diodes antenna diodes beside the plane inputs and $output_diodes beside exposed outputs"

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
# drop an old congestion report, which the router leaves alone when it finds none
file delete [report_file grt_congestion.rpt]
global_route -congestion_report_file [report_file grt_congestion.rpt]

# repair on the routes as after the tree, then mend antennas
estimate_parasitics -global_routing
global_route -start_incremental
hold_spare_flops 1
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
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
file delete [report_file grt_congestion.rpt]
global_route -end_incremental -congestion_report_file [report_file grt_congestion.rpt]
global_connect

repair_antennas $ANTENNA_CELL -iterations 5 -ratio_margin 30
global_connect
top_connect_cell_supplies
check_placed
top_check_clamps $CLAMP_DISTANCE_LIMIT
check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]
report_congestion [report_file grt_congestion.rpt]
set antennas [check_antennas -report_file [report_file grt_antennas.rpt]]
puts "routing: $antennas antenna violations on the global routes"

estimate_parasitics -global_routing
report_area_summary grt
top_center_utilization grt
report_timing_summary grt

save_checkpoint grt
stage_end
