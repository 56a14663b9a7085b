# Plane placement

source [file join [file dirname [info script]] settings.tcl]
stage_begin place

open_checkpoint pdn
read_constraints

# put a buffer at each port, which the scan stitch does for its own ports
buffer_ports -inputs -outputs -buffer_cell $BUFFER_CELL

# Give each constant pin its own tie cell for now. Every flop here has a
# reset pin, and synthesis ties all of them to one cell, whose net
# placement otherwise buffered with about 590 cells across the plane.
repair_tie_fanout

# Price the registers' clock pins by their clocks, so that placement lines
# up the registers behind each clock gate.
tool_step price_clock_pins

# Place once to find where the scan registers sit. Placement weights nets by
# slack but keeps none of its own buffers, which it sized for slack that the
# plane has in hand.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY
scan_stitch_chains
global_connect
check_constraints

# make the spares among the placed logic
make_spares $SPARE_GROUPS clk [lindex $MACRO_PLACE_HALO 0]
detailed_placement
fix_spares
global_connect

# place again around the chains
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY

# share the ties among nearby loads on the final placement
share_ties $TIE_RADIUS $TIE_MAX_LOADS
tool_step keep_shared_ties
detailed_placement

# repair slew and load, then legalize
estimate_parasitics -placement
hold_spare_flops 1
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
hold_spare_flops 0
detailed_placement
improve_placement
check_placed
check_supplies [list $POWER_NET $GROUND_NET]

# time the placement with scan cells at the slow corner
estimate_parasitics -placement
report_area_summary place
set slack [report_timing_summary place]
if {$slack < $PLACE_WNS_LIMIT} {
  puts [format "place: worst slack %.3f ns misses the %.3f ns target" $slack $PLACE_WNS_LIMIT]
}

save_checkpoint place
write_verilog [file join $BUILD_DIR place.v]
stage_end
