# ECO route of the changed nets

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_route

read_libraries
read_db [file join $BUILD_DIR eco_edit.odb]
eco_constraints
eco_load_touched
set block [eco_block]

# Take up the wires of every net whose pins changed, ties included, since
# their old wires still reach the moved pins
set cleared 0
foreach name [dict keys $::eco_touched] {
  set net [eco_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "routing: wires of $cleared changed nets taken up, [dict size $::eco_touched] nets to route"

# Route them from guides of their own, leaving every other wire in place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
report_congestion [report_file eco_congestion.rpt]

detailed_route -output_drc [report_file eco_route_violations.rpt] \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
puts "routing: [detailed_route_num_drvs] router violations after the ECO's detailed routing"

# A metal-only change may add no diode, so antennas are only counted here
set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
puts "routing: $antennas antenna violations after the ECO's detailed routing"

save_checkpoint eco_route
stage_end
