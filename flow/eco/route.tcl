# ECO route of the changed nets

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_route

open_checkpoint eco_repair
read_constraints_with_tree
set block [eco_block]
eco_load_touched

# Take up the wires of every net whose pins changed
set cleared 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "routing: wires of $cleared changed nets taken up, [dict size $::eco_touched] nets to route"

# Guides for the open nets; routed nets keep their wires
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

detailed_route -output_drc [report_file eco_route_violations.rpt] \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
puts "routing: [detailed_route_num_drvs] router violations after the first detailed routing"

# Mend antennas with the flow's port margin, and route again
set ::eco_start_cells {}
foreach inst [$block getInsts] {
  dict set ::eco_start_cells [$inst getName] 1
}
repair_antennas $ANTENNA_CELL -ratio_margin $PORT_ANTENNA_MARGIN
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ANTENNA_CELL && [odb::dbBoolProperty_find $inst eco_added] eq "NULL" &&
      ![dict exists $::eco_start_cells [$inst getName]]} {
    eco_mark $inst
  }
}
global_connect
detailed_route -output_drc [report_file eco_route_violations.rpt] \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
puts "routing: [detailed_route_num_drvs] router violations after detailed routing"
set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
puts "routing: $antennas antenna violations after detailed routing"
global_connect
check_supplies [list $POWER_NET $GROUND_NET]

save_checkpoint eco_route
stage_end
