# Congestion of the release's global route by layer

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin congestion

# Route the release's database before detailed routing again, as its flow
# did, for the router's table of overflow by layer
read_libraries
read_db [flow_env ECO_GLOBAL_START build/$ECO_LEVEL/grt.odb]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [[eco_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -verbose -congestion_report_file [eco_report base_congestion.rpt]
report_congestion [eco_report base_congestion.rpt]
stage_end
