# Top power grid

source [file join [file dirname [info script]] settings.tcl]
stage_begin pdn

open_checkpoint floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# join the supply pins, the planes' to VDD_PL; the first rule that
# matches a pin wins, so the planes' rules go first
set plane_names {}
foreach plane [top_planes] {
  lappend plane_names [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} [$plane getName]]
}
set plane_pattern "^([join $plane_names |])$"
foreach {net patterns} $PLANE_SUPPLY_PINS {
  set kind [expr {$net eq $GROUND_NET ? "-ground" : "-power"}]
  foreach pattern $patterns {
    add_global_connection -net $net -inst_pattern $plane_pattern -pin_pattern $pattern $kind
  }
}
foreach {net patterns} $SUPPLY_PINS {
  set kind [expr {$net eq $GROUND_NET ? "-ground" : "-power"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET \
  -secondary_power $PLANE_POWER_NET

# rails and vertical straps over the top's own rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins \
  -nets [list $POWER_NET $GROUND_NET]
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TOP1_WIDTH \
  -pitch $PDN_TOP1_PITCH -offset $PDN_TOP1_OFFSET -nets [list $POWER_NET $GROUND_NET]

# TopMetal2 over the whole strip, placed from the planes' north edge;
# pdngen counts the offset from the core's edge to the middle of the first
# strap
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set plane_top [expr {[[[lindex [top_planes] 0] getBBox] yMax] / double($dbu)}]
set step [expr {$PDN_TOP2_WIDTH + $PDN_TOP2_SPACING}]
set last_plane_strap [expr {$plane_top - $PDN_TOP2_PLANE_GAP}]
set offset [expr {fmod($last_plane_strap - $core_bottom, $PDN_TOP2_PITCH)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $PDN_TOP2_WIDTH -spacing $PDN_TOP2_SPACING \
  -pitch $PDN_TOP2_PITCH -offset $offset -nets $PDN_TOP2_NETS
set first_strap {}
foreach net $PDN_TOP2_NETS {
  dict set first_strap $net [expr {$core_bottom + $offset}]
  puts [format "grid: %s on TopMetal2, straps of %.1f um every %.1f um from %.2f um" \
    $net $PDN_TOP2_WIDTH $PDN_TOP2_PITCH [dict get $first_strap $net]]
  set offset [expr {$offset + $step}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $PDN_RAIL_STACK_COLUMNS
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# reach the planes' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name plane -macro -cells $PLANE_CELL -voltage_domains CORE
add_pdn_connect -grid plane -layers [list $PLANE_PIN_LAYER TopMetal2]

pdngen -dont_add_pins

# Feed each net at taps spread evenly along its edge: VDD_AON and VSS on
# their southernmost straps, VDD_PL on its northernmost one, the last over
# the planes. Each tap is a block pin on the strap.
set tap_report [open [report_file power_taps.toml] w]
puts $tap_report "\[power\]"
set tech [ord::get_db_tech]
set tap_layer [$tech findLayer TopMetal2]
set grid [$tech getManufacturingGrid]
set half [expr {round($PDN_TOP2_WIDTH / 2.0 * $dbu)}]
foreach {net edge} [list $POWER_NET south $GROUND_NET south $PLANE_POWER_NET north] {
  set db_net [$block findNet $net]
  set bterm [odb::dbBTerm_create $db_net $net]
  $bterm setSigType [$db_net getSigType]
  $bterm setIoType INOUT
  set y [expr {$edge eq "south" ? [dict get $first_strap $net] : $last_plane_strap}]
  set y_dbu [expr {round($y * $dbu)}]
  set points {}
  for {set tap 0} {$tap < $SUPPLY_TAPS} {incr tap} {
    set x_dbu [expr {round($die_width * $dbu * (2 * $tap + 1) / (2.0 * $SUPPLY_TAPS) / $grid) * $grid}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tap_layer [expr {$x_dbu - $half}] [expr {$y_dbu - $half}] \
      [expr {$x_dbu + $half}] [expr {$y_dbu + $half}]
    $bpin setPlacementStatus FIRM
    lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {$x_dbu / double($dbu)}] $y]
  }
  puts $tap_report "sources.$net = \[[join $points {, }]\]"
  puts "taps: $net on the $edge edge at [join $points {, }]"
}
close $tap_report

check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]

save_checkpoint pdn
stage_end
