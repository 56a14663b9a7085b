# Plane clock tree

source [file join [file dirname [info script]] settings.tcl]
stage_begin cts

open_checkpoint place
read_constraints

# IHP's fanout limit of 8 binds the leaves of the tree too
clock_tree_synthesis -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -distance_between_buffers $CTS_BUF_DISTANCE
global_connect
report_cts > [report_file cts_tree.rpt]

read_constraints_with_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_connect
check_placed
check_supplies [list $POWER_NET $GROUND_NET]

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_area_summary cts
report_timing_summary cts

save_checkpoint cts
stage_end
