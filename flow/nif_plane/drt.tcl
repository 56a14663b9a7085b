# Plane detailed route

source [file join [file dirname [info script]] settings.tcl]
stage_begin drt

open_checkpoint grt
read_constraints_with_tree

detailed_route -output_drc [report_file drt_violations.rpt] \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
puts "routing: [detailed_route_num_drvs] router violations after the first detailed routing"

# Mend antennas on the detailed routes with a margin, and route again. The
# top adds its own wire to each input port's net and can only bridge it
# there, so every port keeps that margin inside the plane.
repair_antennas $ANTENNA_CELL -ratio_margin $PORT_ANTENNA_MARGIN
global_connect
check_placed
detailed_route -output_drc [report_file drt_violations.rpt] \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
puts "routing: [detailed_route_num_drvs] router violations after detailed routing"
set antennas [check_antennas -report_file [report_file drt_antennas.rpt]]
puts "routing: $antennas antenna violations after detailed routing"
global_connect
check_supplies [list $POWER_NET $GROUND_NET]

save_checkpoint drt
stage_end
