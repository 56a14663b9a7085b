# Plane floorplan

source [file join [file dirname [info script]] settings.tcl]
stage_begin floorplan

read_technology
read_libraries
read_netlist
read_constraints
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the two banks
set banks {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $BANK_CELL} {
    error "unexpected macro [$inst getName] ([[$inst getMaster] getName])"
  }
  lappend banks $inst
}
if {[llength $banks] != 2} {
  error "expected two $BANK_CELL banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# measure the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $SCAN_CELLS [$master getName]]} {
    set twin [$db findMaster [dict get $SCAN_CELLS [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# derive the core from the utilization target
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $PLACE_SITE] ne "NULL"} {
    set site [$lib findSite $PLACE_SITE]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $MACRO_PLACE_HALO halo_x halo_y
lassign $CORE_MARGIN margin_x margin_y
set core_needed [expr {(($cell_area + $scan_area) * $CELL_GROWTH + $macro_area) / ($CORE_UTILIZATION / 100.0)}]

# Solve the core's sides together: the block is four planes, two channels
# and the top's center wide, and a plane, the south channel and the north
# rows tall, at BLOCK_ASPECT to 1.
set fixed_width [expr {4 * 2 * $margin_x + 2 * $BLOCK_CHANNEL + $BLOCK_CENTER_WIDTH}]
set fixed_height [expr {2 * $margin_y + $BLOCK_SOUTH + $BLOCK_NORTH}]
set linear [expr {$BLOCK_ASPECT * $fixed_height - $fixed_width}]
set height_exact [expr {(-$linear + sqrt($linear * $linear + 4 * $BLOCK_ASPECT * 4 * $core_needed)) / (2 * $BLOCK_ASPECT)}]
set core_height [expr {ceil($height_exact / $row_height) * $row_height}]
set core_width [expr {ceil($core_needed / $core_height / $site_width) * $site_width}]
set center_side [expr {$core_width - $bank_width - $halo_x}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set block_width [expr {4 * $die_width + 2 * $BLOCK_CHANNEL + $BLOCK_CENTER_WIDTH}]
set block_height [expr {$die_height + $BLOCK_SOUTH + $BLOCK_NORTH}]

puts [format "outline: standard cells %.0f um2, scan cells add %.0f um2, banks %.0f um2" \
  $cell_area $scan_area $macro_area]
puts [format "outline: core = ((%.0f + %.0f) x %.2f + %.0f) / %.2f = %.0f um2" \
  $cell_area $scan_area $CELL_GROWTH $macro_area [expr {$CORE_UTILIZATION / 100.0}] $core_needed]
puts [format "outline: core height from %.1f h^2 + %.2f h = 4 x %.0f in rows of %.2f = %.2f um" \
  $BLOCK_ASPECT $linear $core_needed $row_height $core_height]
puts [format "outline: core width = %.0f / %.2f on sites of %.2f = %.2f um, center side %.2f um" \
  $core_needed $core_height $site_width $core_width $center_side]
puts [format "outline: die %.2f x %.2f um with margins of %.2f and %.2f um" \
  $die_width $die_height $margin_x $margin_y]
puts [format "outline: block %.2f x %.2f um, aspect %.3f" $block_width $block_height \
  [expr {$block_width / $block_height}]]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# lay tracks on the cell grid
lassign $TRACK_PITCH pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# stack the banks against the west edge
set stack_height [expr {2 * $bank_height + $BANK_CHANNEL}]
set lower_y [expr {$margin_y + floor(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set upper_y [expr {$margin_y + ceil(($lower_y - $margin_y + $bank_height + $BANK_CHANNEL) / $row_height) * $row_height}]
set bank_x $margin_x
lassign $banks upper_bank lower_bank
lassign $BANK_ORIENT upper_orient lower_orient
place_macro -macro_name [$upper_bank getName] -location [list $bank_x $upper_y] \
  -orientation $upper_orient -exact
place_macro -macro_name [$lower_bank getName] -location [list $bank_x $lower_y] \
  -orientation $lower_orient -exact
foreach bank $banks {
  set box [$bank getBBox]
  puts [format "bank %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$bank getName] [$bank getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "bank channel %.2f um" [expr {$upper_y - $lower_y - $bank_height}]]
check_macros

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

scan_swap_flops

# put the pins on the center side of each edge
set pin_low [expr {$margin_x + $bank_width + $halo_x + $PIN_CORNER_GAP}]
set pin_high [expr {$die_width - $PIN_CORNER_GAP}]
set grouped {}
foreach {edge patterns} $PIN_EDGES {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$pin_low-$pin_high
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" [llength $names] $edge $pin_low $pin_high]
  lappend grouped {*}$names
}
set loose {}
foreach bterm [$block getBTerms] {
  set count [llength [lsearch -all -exact $grouped [$bterm getName]]]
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
