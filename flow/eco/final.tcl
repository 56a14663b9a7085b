# ECO final layout

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin final

read_libraries
read_db [file join $BUILD_DIR eco_route.odb]
eco_constraints
check_placed
report_area_summary final

# save ahead of extraction, which drops the router's patches
save_checkpoint final
write_verilog [file join $BUILD_DIR final.v]

# Extract with couplings and time from the SPEF, as sign-off does
if {$DESIGN_NAME eq "nif_top"} {
  define_process_corner -ext_model_index 0 X
}
extract_parasitics -ext_model_file $RCX_RULES
set spef [file join $BUILD_DIR final.spef]
write_spef $spef
read_spef $spef
report_timing_summary final
stage_end
