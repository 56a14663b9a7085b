# Plane global route

source [file join [file dirname [info script]] settings.tcl]
stage_begin grt

open_checkpoint cts
read_constraints_with_tree

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
# drop an old congestion report, which the router leaves alone when it finds none
file delete [report_file grt_congestion.rpt]
global_route -congestion_report_file [report_file grt_congestion.rpt]

# repair on the routes, then mend antennas
estimate_parasitics -global_routing
global_route -start_incremental
hold_spare_flops 1
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
hold_spare_flops 0
detailed_placement
file delete [report_file grt_congestion.rpt]
global_route -end_incremental -congestion_report_file [report_file grt_congestion.rpt]
global_connect

repair_antennas $ANTENNA_CELL -iterations 5 -ratio_margin 30
global_connect
check_placed
check_supplies [list $POWER_NET $GROUND_NET]
report_congestion [report_file grt_congestion.rpt]
set antennas [check_antennas -report_file [report_file grt_antennas.rpt]]
puts "routing: $antennas antenna violations on the global routes"

estimate_parasitics -global_routing
report_area_summary grt
report_timing_summary grt

save_checkpoint grt
stage_end
