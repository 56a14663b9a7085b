# Plane views for the top

source [file join [file dirname [info script]] settings.tcl]
set view [flow_env LAYOUT_VIEW lef]
stage_begin abstract_$view

if {$view eq "lef"} {
  open_checkpoint final [list $SETUP_CORNER]
  set lef [file join $BUILD_DIR $DESIGN_NAME.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "wrote $lef"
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
