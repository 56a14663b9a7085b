# Plane power grid

source [file join [file dirname [info script]] settings.tcl]
stage_begin pdn

open_checkpoint floorplan

# join the supply pins of cells and banks
foreach {net patterns} $SUPPLY_PINS {
  set kind [expr {$net eq $POWER_NET ? "-power" : "-ground"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# rails and the vertical straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $SUPPLY_PIN_LAYER -width $PDN_TOP_WIDTH \
  -pitch $PDN_TOP_PITCH -offset $PDN_TOP_OFFSET
add_pdn_connect -grid core -layers [list Metal1 $SUPPLY_PIN_LAYER]

# cross the banks' Metal4 supply pins with horizontal Metal5 straps
define_pdn_grid -name bank -macro -cells $BANK_CELL -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width $PDN_BANK_WIDTH \
  -pitch $PDN_BANK_PITCH -offset $PDN_BANK_OFFSET
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers [list Metal5 $SUPPLY_PIN_LAYER]

pdngen
check_supplies [list $POWER_NET $GROUND_NET] 1

save_checkpoint pdn
stage_end
