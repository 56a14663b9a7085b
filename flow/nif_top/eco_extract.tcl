# Top hold ECO, first step: the routed layout's netlist and parasitics, for
# the flat timing that finds the hold misses

source [file join [file dirname [info script]] settings.tcl]
stage_begin eco_extract

open_checkpoint skew [list $HOLD_CORNER]
set eco_dir [file join $BUILD_DIR eco]
file mkdir $eco_dir
write_verilog [file join $eco_dir drt.v]

# the extraction of the flat timing check, with the flow's wire and via values
source $SETRC_FILE
restore_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
write_spef [file join $eco_dir drt.spef]
puts "eco: wrote the netlist and parasitics of the routed layout into $eco_dir"
stage_end
