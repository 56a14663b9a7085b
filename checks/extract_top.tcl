# Top parasitics

# Take the kit paths and the via fix from the top flow's settings, so that
# the extraction is the one that its final stage makes.
source [file join [file dirname [file normalize [info script]]] .. flow nif_top settings.tcl]

set layout [flow_env CHECK_TOP_ODB [file join $BUILD_DIR final.odb]]
set spef [flow_env CHECK_TOP_SPEF build/checks/nif_top/final.spef]
file mkdir [file dirname $spef]

puts "extract: reading $layout"
read_db $layout

# restore the wire and via values of the flow
source $SETRC_FILE
restore_via_resistance

puts "extract: $RCX_RULES"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
write_spef $spef.new
file rename -force $spef.new $spef
puts "extract: wrote $spef"
