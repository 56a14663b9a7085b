# Netlist and estimated parasitics of one level's placed or globally routed
# database, so that both levels can be timed flat before detailed routing

set log_tag estimate
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set odb [setting CHECK_ODB]
set source [setting CHECK_ESTIMATE]
if {$source ni {placement global_routing}} {
  error "estimate: CHECK_ESTIMATE is $source, not placement or global_routing"
}
foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}
read_db $odb
source [setting CHECK_SETRC]
estimate_parasitics -$source -spef_file [setting CHECK_OUT_SPEF]
write_verilog [setting CHECK_OUT_NETLIST]
if {![file exists [setting CHECK_OUT_SPEF]]} {
  error "estimate: no SPEF was written from $odb"
}
puts "estimate: $odb by $source into [setting CHECK_OUT_SPEF]"
