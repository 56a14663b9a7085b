# ECO final layout

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin final

open_checkpoint eco_route
read_constraints_with_tree

# Fill the rows again, as the flow does
filler_placement $FILL_CELLS
global_connect
check_placed
check_supplies [list $POWER_NET $GROUND_NET]
report_area_summary final

# Count the ECO's cells
set added {}
foreach inst [eco_cells] {
  lappend added [$inst getName]
}
set output [open [eco_report eco_added.txt] w]
puts $output [join [lsort $added] \n]
close $output
puts "eco: [llength $added] cells added, listed in [eco_report eco_added.txt]"

save_checkpoint final
write_verilog [file join $BUILD_DIR final.v]

# Extract and time as sign-off does
extract_parasitics -ext_model_file $RCX_RULES
set spef [file join $BUILD_DIR final.spef]
write_spef $spef
read_spef $spef
report_timing_summary final
stage_end
