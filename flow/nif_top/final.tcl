# Top final layout

source [file join [file dirname [info script]] settings.tcl]
stage_begin final

open_checkpoint eco
read_constraints_with_tree
read_constraints $FUNC_SDC_FILE

# fill cells alone, since decap cells break Metal1 spacing on this kit
filler_placement $FILL_CELLS
global_connect
top_connect_cell_supplies
check_placed
top_check_clamps $CLAMP_DISTANCE_LIMIT
check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]
report_area_summary final

# save ahead of extraction, which drops the router's patches
save_checkpoint final
write_verilog [file join $BUILD_DIR final.v]

# Extract with couplings and time from the SPEF, because the timer sees
# no wires of an extraction until its SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
set spef [file join $BUILD_DIR final.spef]
write_spef $spef
read_corner_spef $spef
report_timing_summary final
stage_end
