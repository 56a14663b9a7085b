# Plane final layout

source [file join [file dirname [info script]] settings.tcl]
stage_begin final

open_checkpoint skew
read_constraints_with_tree

# fill cells alone, since decap cells break Metal1 spacing on this kit
filler_placement $FILL_CELLS
global_connect
check_placed
check_supplies [list $POWER_NET $GROUND_NET]
report_area_summary final

# save ahead of extraction, which drops the router's patches
save_checkpoint final
write_verilog [file join $BUILD_DIR final.v]

# extract with couplings and time from the SPEF, as sign-off does
extract_parasitics -ext_model_file $RCX_RULES
set spef [file join $BUILD_DIR final.spef]
write_spef $spef
read_corner_spef $spef
report_timing_summary final
stage_end
