# Top clock skew trim on the routed layout, in passes (flow/common/skew_trim.tcl)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common skew_trim.tcl]
stage_begin skew

set folder [file join $BUILD_DIR skew]
file delete -force $folder
set ::env(SKEW_PLANE_INSERTION) $SKEW_PLANE_INSERTION_FILE
lassign [skew_run_passes [file join [file dirname [info script]] skew_pass.tcl] \
  [file join $BUILD_DIR drt.odb] $folder $SKEW_PASSES $SKEW_THREADS] best result

# the layout of the best pass
file copy -force $result [file join $BUILD_DIR skew.odb]
file copy -force [file rootname $result].def [file join $BUILD_DIR skew.def]
stage_end
