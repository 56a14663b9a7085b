# Plane clock tree

source [file join [file dirname [info script]] settings.tcl]
stage_begin cts

open_checkpoint place
read_constraints

# Give each region west of the banks' east end its own tap, and the center
# side one more. The banks block Metal1 to Metal4, so a tree built over the
# whole plane joined sinks on both sides of a bank, and the router took
# those nets round the bank's east end (1,187 um of wire for 148 um of
# span), which put 0.34 ns of spread between registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $BANK_CELL} {
    lappend banks [$inst getBBox]
  }
}
set banks_north [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set banks_south [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set banks_east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set tap_x [expr {$banks_east + round($CTS_TAP_GAP * $dbu)}]
set tap_y [dict create \
  north [expr {($banks_north + [$core yMax]) / 2}] \
  channel [expr {($banks_north + $banks_south) / 2}] \
  south [expr {($banks_south + [$core yMin]) / 2}] \
  center [expr {([$core yMin] + [$core yMax]) / 2}]]

# add the taps on the clock net
set clock_net [$block findNet clk]
set tap_master [[ord::get_db] findMaster $CTS_ROOT_BUF]
set tap_nets {}
dict for {region y} $tap_y {
  set net [odb::dbNet_create $block clk_tap_$region]
  $net setSigType CLOCK
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$region]
  $tap setLocation $tap_x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $clock_net
  [$tap findITerm X] connect $net
  dict set tap_nets $region $net
}

# move each sink to its region's tap; the banks' clock pins face the channel
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clkbuf_tap_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] eq $BANK_CELL} {
    set region channel
  } elseif {[$box xMin] >= $banks_east} {
    set region center
  } elseif {$y >= $banks_north} {
    set region north
  } elseif {$y <= $banks_south} {
    set region south
  } else {
    set region channel
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $region]
  dict incr sinks $region
}
puts "clock: taps at x [format %.2f [expr {$tap_x / double($dbu)}]] um with sinks $sinks"
detailed_placement

# Give each clock gate's output its own subtree. A gate's clock pin is a
# sink of its region's tap, and the tree builder balances the gated
# branches against the ungated leaves.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $CLOCK_GATE_CELL} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "clock: [llength $gated_nets] gated nets get subtrees of their own"

# Build the gated subtrees first, then each region's tree, which takes a
# gate's clock pin as a sink as late as the gate and its subtree, and last
# the trunk from the port to the taps, which the tree builder balances
# against the regions' own latency.
# IHP's fanout limit of 8 binds the leaves of the tree too
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis {*}[tool_options clock_tree_synthesis] -root_buf $CTS_GATED_ROOT_BUF -buf_list $CTS_GATED_BUF_LIST \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUF_DISTANCE \
    -clk_nets $gated_nets
}
set gated_buffers [get_cells -quiet clkbuf_*]
if {[llength $gated_buffers] > 0} {
  set_dont_touch $gated_buffers
}
clock_tree_synthesis {*}[tool_options clock_tree_synthesis] -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -distance_between_buffers $CTS_BUF_DISTANCE \
  -clk_nets [lmap net [dict values $tap_nets] {$net getName}]
if {[llength $gated_buffers] > 0} {
  unset_dont_touch $gated_buffers
}
report_cts > [report_file cts_regions.rpt]

# Hold the regions' buffers while the trunk is built, because the tree
# builder otherwise sizes every one of them up to the root cell.
set region_buffers [get_cells clkbuf_*]
set_dont_touch $region_buffers
clock_tree_synthesis {*}[tool_options clock_tree_synthesis] -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST \
  -distance_between_buffers $CTS_BUF_DISTANCE \
  -clk_nets clk
unset_dont_touch $region_buffers
global_connect
report_cts > [report_file cts_tree.rpt]

read_constraints_with_tree
estimate_parasitics -placement
hold_spare_flops 1
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
hold_spare_flops 0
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
