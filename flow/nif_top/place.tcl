# Top placement

source [file join [file dirname [info script]] settings.tcl]
stage_begin place

# Time the slow corner alone: hold waits for the clock tree, and the
# planes' early clock below holds for the slow corner only.
set CORNERS [list $SETUP_CORNER]
open_checkpoint pdn
read_constraints
set block [ord::get_db_block]

# Keep each plane output on one unbuffered net to its clamp, which stands
# beside the plane's pins.
set kept 0
foreach net [top_clamp_nets] {
  set_dont_touch [get_nets [$net getName]]
  incr kept
}
puts "place: $kept plane outputs kept unbuffered up to their clamps"

# Buffer the ports ahead of the functional case analysis, which would leave
# out test_mode and scan_en.
buffer_ports -inputs -outputs -buffer_cell $BUFFER_CELL

# Give each constant pin its own tie cell for now, as in the plane: every
# flop has a reset pin.
repair_tie_fanout

read_constraints $FUNC_SDC_FILE
top_plane_clock_latency

# fence the clamps and north buffers
foreach plane [top_planes] {
  set index [top_plane_index $plane]
  foreach edge {south north} {
    set region [$block findRegion ${edge}_clamps_$index]
    set cells [top_clamp_cells $plane $edge]
    foreach inst $cells {
      $region addInst $inst
    }
    puts "place: [llength $cells] cells fenced on the $edge side of plane $index"
  }
}

# place once to find where the scan registers sit
global_placement -density $PLACE_DENSITY
top_scan_stitch_chains
global_connect
top_check_constraints

# Make the spares among the placed logic: the center, the south channel
# below the clamp fences on either side of it, and the north rows. Then
# share the ties.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set planes [top_planes]
set center_low [expr {[[[lindex $planes 1] getBBox] xMax] / double($dbu)}]
set center_high [expr {[[[lindex $planes 2] getBBox] xMin] / double($dbu)}]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set fence_low [expr {[[[lindex $planes 0] getBBox] yMin] / double($dbu) - \
  $SOUTH_FENCE_ROWS * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_regions [list \
  [list $center_low $core_low $center_high $core_high] \
  [list [expr {[$core xMin] / double($dbu)}] $core_low $center_low $fence_low] \
  [list $center_high $core_low [expr {[$core xMax] / double($dbu)}] $fence_low] \
  [list [expr {[$core xMin] / double($dbu)}] [expr {[[[lindex $planes 0] getBBox] yMax] / double($dbu)}] \
    $center_low $core_high] \
  [list $center_high [expr {[[[lindex $planes 0] getBBox] yMax] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] $core_high]]
make_spares $SPARE_GROUPS clk [lindex $MACRO_PLACE_HALO 0] $spare_regions
share_ties $TIE_RADIUS $TIE_MAX_LOADS
tool_step keep_shared_ties
detailed_placement
fix_spares
global_connect

# Place again around the chains. Placement weights nets by slack but keeps
# none of its own buffers.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY

# Put each clamp on its plane output, and each plane's clock gate on its
# clock pin, in the first free row beside the plane, and let the legalizer
# spread them along the edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_pin [top_plane_clock_pin]
set beside {}
foreach plane [top_planes] {
  set box [$plane getBBox]
  foreach iterm [$plane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    set clock [expr {[[$iterm getMTerm] getName] eq $clock_pin}]
    if {!$output && !$clock} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yCenter] > [$box yCenter]} {
      set y [expr {[$box yMax] + $row_height}]
    } else {
      set y [expr {[$box yMin] - 2 * $row_height}]
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $plane && ($output || [[$other getMTerm] getIoType] eq "OUTPUT")} {
        $cell setLocation [expr {[$pin xCenter] - [[$cell getMaster] getWidth] / 2}] $y
        lappend beside $cell
      }
    }
  }
}
puts "place: [llength $beside] clamps and clock gates put on their plane pins"

# Drop the density limits of the south channel once the cells are spread,
# since the legalizer holds them strictly and would carry the repeaters of
# the links far off.
set thinned 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr thinned
  }
}
puts "place: $thinned density limits dropped after global placement"

# buffer the long and wide nets, the scan enable and the isolation enables
# among them
estimate_parasitics -placement
hold_spare_flops 1
repair_design -max_wire_length $MAX_WIRE_LENGTH
top_fence_north_cells
detailed_placement

# Hold these cells beside their pins from here on, since setup repair and
# the improvement of the placement move cells along late paths.
foreach cell $beside {
  $cell setPlacementStatus FIRM
}

# Repair setup here already, because the isolation enables and the links
# cross most of the strip and decide how the floorplan holds. Keep the
# repeaters of long wires, which the repair would otherwise trade away.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
top_fence_north_cells
detailed_placement
improve_placement

# Repair again on the legal placement, which moved the repeaters of the
# long isolation and link nets.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
hold_spare_flops 0
top_fence_north_cells
detailed_placement
check_placed
top_check_clamps $CLAMP_DISTANCE_LIMIT
check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]

estimate_parasitics -placement
report_area_summary place
top_center_utilization place
set slack [report_timing_summary place]
if {$slack < $PLACE_WNS_LIMIT} {
  puts [format "place: worst slack %.3f ns misses the %.3f ns target" $slack $PLACE_WNS_LIMIT]
}

save_checkpoint place
stage_end
