# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
stage_begin floorplan

read_technology
read_libraries
read_netlist
read_constraints
top_check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# measure the plane abstract and the rows
set planes [top_planes]
set plane_master [[lindex $planes 0] getMaster]
set plane_width [expr {double([$plane_master getWidth]) / $dbu}]
set plane_height [expr {double([$plane_master getHeight]) / $dbu}]
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $PLACE_SITE] ne "NULL"} {
    set site [$lib findSite $PLACE_SITE]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
puts [format "strip: plane abstract %s is %.2f x %.2f um, rows %.2f um on sites of %.2f um" \
  [file tail $PLANE_LEF] $plane_width $plane_height $row_height $site_width]

# measure the top's own cells, with the scan cells still to come
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $SCAN_CELLS [$master getName]]} {
    set twin [$db findMaster [dict get $SCAN_CELLS [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# derive the strip: the center holds its share of the top's cells at the
# density at which it routed
# Round the channel down to whole sites, since PLANE_CHANNEL is its upper bound.
set channel [expr {floor($PLANE_CHANNEL / $site_width + 1e-6) * $site_width}]
set north [expr {$NORTH_ROWS * $row_height}]
set south [expr {ceil($SOUTH_CHANNEL_MIN / $row_height) * $row_height}]
set die_height [expr {$south + $plane_height + $north}]
set core_height [expr {$die_height - 2 * $EDGE_ROWS * $row_height}]
set center_cells [expr {$CENTER_SHARE * ($cell_area + $scan_area) * $CELL_GROWTH}]
set center_exact [expr {$center_cells / ($CENTER_UTILIZATION / 100.0) / $core_height}]
set center [expr {ceil($center_exact / $site_width) * $site_width}]
set die_width [expr {4 * $plane_width + 2 * $channel + $center}]
puts [format "strip: top cells %.0f um2, scan cells add %.0f um2" $cell_area $scan_area]
puts [format "strip: channel at most %.1f um, %d sites = %.2f um" $PLANE_CHANNEL \
  [expr {round($channel / $site_width)}] $channel]
puts [format "strip: center = %.2f x (%.0f + %.0f) x %.2f / %.1f%% / %.2f on the site grid = %.2f um" \
  $CENTER_SHARE $cell_area $scan_area $CELL_GROWTH $CENTER_UTILIZATION $core_height $center]
puts [format "strip: width = 4 x %.2f + 2 x %.2f + %.2f = %.2f um" $plane_width $channel $center $die_width]
puts [format "strip: north rows = %d x %.2f = %.2f um" $NORTH_ROWS $row_height $north]
puts [format "strip: south channel = %.1f in rows = %.2f um" $SOUTH_CHANNEL_MIN $south]
puts [format "strip: height = %.2f + %.2f + %.2f = %.2f um, aspect %.3f" \
  $south $plane_height $north $die_height [expr {$die_width / $die_height}]]

# The core spans the die from east to west, where the planes meet the
# edges, and stops a row short of the north and south edges, so that the
# rails' via stacks stay clear of the pins there.
set edge [expr {$EDGE_ROWS * $row_height}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge $die_width [expr {$die_height - $edge}]]

# lay tracks on the cell grid
lassign $TRACK_PITCH pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# place the planes west to east, 2 and 3 mirrored so that all pins face
# the center
set plane_x [list 0.0 [expr {$plane_width + $channel}] \
  [expr {2 * $plane_width + $channel + $center}] \
  [expr {3 * $plane_width + 2 * $channel + $center}]]
foreach plane $planes x $plane_x orient $PLANE_ORIENT {
  place_macro -macro_name [$plane getName] -location [list $x $south] -orientation $orient -exact
  $plane setPlacementStatus FIRM
}
set macro_report [open [report_file macros.rpt] w]
foreach plane $planes {
  set box [$plane getBBox]
  set line [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$plane getName] [$plane getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  puts "plane $line"
  puts $macro_report $line
}
close $macro_report
check_macros

lassign $MACRO_PLACE_HALO halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# keep cells out of the channels between the planes
set plane_top [expr {$south + $plane_height}]
foreach left [list $plane_width [expr {3 * $plane_width + $channel + $center}]] {
  create_blockage -region [list $left $south [expr {$left + $channel}] $plane_top]
  puts [format "blockage: channel from %.2f to %.2f um" $left [expr {$left + $channel}]]
}

# fence the clamps: under the south pins and in the north rows
set south_low [expr {round(($south - $SOUTH_FENCE_ROWS * $row_height) * $dbu)}]
set south_high [expr {round($south * $dbu)}]
set north_low [expr {round($plane_top * $dbu)}]
set north_high [expr {round($die_height * $dbu)}]
foreach plane $planes {
  set index [top_plane_index $plane]
  foreach edge {south north} low [list $south_low $north_low] high [list $south_high $north_high] {
    set box [$plane getBBox]
    set margin [expr {round([dict get $CLAMP_FENCE_MARGIN $edge] * $dbu)}]
    lassign [top_pin_span [top_plane_edge_pins $plane $edge]] pin_low pin_high
    set x_low [expr {max([$box xMin], $pin_low - $margin)}]
    set x_high [expr {min([$box xMax], $pin_high + $margin)}]
    set region [odb::dbRegion_create $block ${edge}_clamps_$index]
    odb::dbBox_create $region $x_low $low $x_high $high
    puts [format "fence: %s clamps of plane %d from (%.2f, %.2f) to (%.2f, %.2f)" $edge $index \
      [expr {$x_low / double($dbu)}] [expr {$low / double($dbu)}] \
      [expr {$x_high / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

# Thin out the south channel under the planes, which the placer would
# otherwise fill from the center: it holds the clamps, the link repeaters
# and the wires of the links. The clamp fences stay clear of it, since the
# legalizer holds the density limit within them too.
set center_low [expr {2 * $plane_width + $channel}]
set center_high [expr {$center_low + $center}]
set fence_low [expr {$south - $SOUTH_FENCE_ROWS * $row_height}]
set thinned [list [list 0.0 0.0 $center_low $fence_low] [list $center_high 0.0 $die_width $fence_low]]
set edges [list 0.0]
foreach plane $planes {
  set box [lindex [[$block findRegion south_clamps_[top_plane_index $plane]] getBoundaries] 0]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend edges $die_width
foreach {left right} $edges {
  foreach {low high} [list 0.0 $center_low $center_high $die_width] {
    set left_part [expr {max($left, $low)}]
    set right_part [expr {min($right, $high)}]
    if {$right_part > $left_part + 0.01} {
      lappend thinned [list $left_part $fence_low $right_part $south]
    }
  }
}
foreach area $thinned {
  create_blockage -region $area -max_density $SOUTH_CHANNEL_DENSITY
  puts [format "blockage: south channel (%.2f, %.2f) to (%.2f, %.2f) at most %d%% full" \
    {*}$area $SOUTH_CHANNEL_DENSITY]
}

# swap the registers for scan cells before the grid is built
scan_swap_flops

# Put each north port straight over its plane pin, on the same layer, so
# that the north rows carry no wires along the edge, and the rest of the
# north ports over their plane.
set edge_of {}
foreach plane $planes {
  set index [top_plane_index $plane]
  set straight 0
  foreach iterm [top_plane_edge_pins $plane north] {
    set bterm [top_pin_port $iterm]
    if {$bterm eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name [$bterm getName] -layer $layer \
      -location [list [expr {[$box xCenter] / double($dbu)}] $die_height] -force_to_die_boundary
    lappend edge_of [$bterm getName]
    incr straight
  }
  lassign [top_pin_span [top_plane_edge_pins $plane north]] pin_low pin_high
  set low [expr {max(0.0, $pin_low / double($dbu) - $NORTH_PIN_MARGIN)}]
  set high [expr {min($die_width, $pin_high / double($dbu) + $NORTH_PIN_MARGIN)}]
  set names {}
  foreach bterm [top_north_ports $index] {
    if {[$bterm getName] ni $edge_of} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region top:$low-$high
    lappend edge_of {*}$names
  }
  puts [format "pins: %d of plane %d over its pins, %d more from %.2f to %.2f um" \
    $straight $index [llength $names] $low $high]
}

# put the south pins on the center
set names [top_port_names $SOUTH_PINS]
set_io_pin_constraint -pin_names $names -region bottom:$center_low-$center_high
puts [format "pins: %d on the south edge from %.2f to %.2f um" [llength $names] $center_low $center_high]
lappend edge_of {*}$names
set loose {}
foreach bterm [$block getBTerms] {
  set count [llength [lsearch -all -exact $edge_of [$bterm getName]]]
  if {$count != 1} {
    lappend loose "[$bterm getName] ($count edges)"
  }
}
if {[llength $loose] > 0} {
  error "ports without exactly one edge: [join [lrange $loose 0 9] {, }]"
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $PIN_CORNER_GAP

report_area_summary floorplan
save_checkpoint floorplan
stage_end
