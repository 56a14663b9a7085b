# Plane views for the top

source [file join [file dirname [info script]] settings.tcl]
set view [flow_env LAYOUT_VIEW lef]
stage_begin abstract_$view

if {$view eq "lef"} {
  open_checkpoint final [list $SETUP_CORNER]
  set lef [file join $BUILD_DIR $DESIGN_NAME.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  # Give each pin's gate area on every layer below the one at which the
  # plane's own wire reaches the gate, as well as on that layer. Sign-off's
  # antenna check at the top counts a plane pin's gate area on every layer
  # of the top's wire, and the view gave it from that layer up alone, so
  # the top's antenna repair did not see a Metal3 wire that sign-off read
  # at a ratio of 212.92 against 200 (u_plane1/pb_rx_data[60]).
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream
  set out {}
  set added 0
  foreach line $lines {
    if {[regexp {^(\s*)ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> indent area layer]} {
      set below [lrange $layers 0 [expr {[lsearch -exact $layers $layer] - 1}]]
      foreach lower $below {
        lappend out "${indent}ANTENNAGATEAREA $area LAYER $lower ;"
        incr added
      }
    }
    lappend out $line
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $out \n]
  close $stream
  puts "wrote $lef, with $added gate areas added on the layers below each pin's own"
} else {
  # Write one corner in a session of its own, since a view written with
  # several corners loaded takes the slow clock-to-output.
  open_checkpoint final [list $view]

  # drop the driving cells, which the top's own cells replace
  set input [open $SDC_FILE]
  set lines [split [read $input] \n]
  close $input
  set sdc [file join $BUILD_DIR abstract_$view.sdc]
  set output [open $sdc w]
  puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $output
  read_constraints_with_tree $sdc

  # time from the routed layout's parasitics at the corner's capacitance
  read_corner_spef [file join $BUILD_DIR final.spef] [list $view]
  set lib [file join $BUILD_DIR ${DESIGN_NAME}_$view.lib]
  write_timing_model -corner $view -library_name ${DESIGN_NAME}_$view $lib
  puts "wrote $lib"
}
stage_end
