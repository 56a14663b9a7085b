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

# Name the region of a sink; the banks' clock pins face the channel
proc clock_region {inst} {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] eq $::BANK_CELL} {
    return channel
  } elseif {[$box xMin] >= $::banks_east} {
    return center
  } elseif {$y >= $::banks_north} {
    return north
  } elseif {$y <= $::banks_south} {
    return south
  }
  return channel
}

# Move each clock gate whose gated sinks all lie in one other region to
# their mean position, so that the tree reaches the gate in its sinks'
# region and no branch behind the gate goes round the banks. Such a branch
# puts the gate's clock pin far ahead of the registers' mean arrival, which
# the port budgets count from, and takes that time from the gate's enable.
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set home [clock_region $inst]
  if {$gated_net eq "NULL" || $home eq "center"} {
    continue
  }
  set regions {}
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set box [$sink getBBox]
    dict incr regions [clock_region $sink]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0 || [dict size $regions] != 1} {
    continue
  }
  set region [lindex [dict keys $regions] 0]
  if {$region eq $home || $region eq "center"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation $x $y
  puts [format "clock: gate %s moved from the %s rows to its %d sinks in the %s rows at (%.2f, %.2f) um" \
          [$inst getName] $home $count $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr gates_moved
}
if {$gates_moved > 0} {
  detailed_placement
}

# move each sink to its region's tap
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clkbuf_tap_* [$inst getName]]} {
    continue
  }
  set region [clock_region $inst]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $region]
  dict incr sinks $region
}
puts "clock: taps at x [format %.2f [expr {$tap_x / double($dbu)}]] um with sinks $sinks"

# Take each gated branch that lies across a bank from its gate round the
# banks' east end, through one buffer at the taps' x in the gate's region
# and one in the branch's region, and build that branch on its own. A
# subtree built over the whole gated net joined u_gate_hold's channel
# registers with those north of the upper bank, and the router took two of
# its nets round the bank (1,250 um for 155 um of span). The placement
# estimates never saw it, and the routed branch came 0.23 ns late.
set cross_master [[ord::get_db] findMaster $CTS_CROSS_BUF]
set cross_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set home [clock_region $inst]
  if {$gated_net eq "NULL" || $home eq "center"} {
    continue
  }
  set far {}
  foreach iterm [$gated_net getITerms] {
    set region [clock_region [$iterm getInst]]
    if {![$iterm isOutputSignal] && $region ni [list $home center]} {
      dict lappend far $region $iterm
    }
  }
  dict for {region iterms} $far {
    set name cross_[llength $cross_nets]
    set near_net [odb::dbNet_create $block clk_${name}_$home]
    set far_net [odb::dbNet_create $block clk_${name}_$region]
    $near_net setSigType CLOCK
    $far_net setSigType CLOCK
    set near [odb::dbInst_create $block $cross_master clkbuf_${name}_$home]
    $near setLocation $tap_x [dict get $tap_y $home]
    $near setPlacementStatus PLACED
    [$near findITerm A] connect $gated_net
    [$near findITerm X] connect $near_net
    set far_buf [odb::dbInst_create $block $cross_master clkbuf_${name}_$region]
    $far_buf setLocation $tap_x [dict get $tap_y $region]
    $far_buf setPlacementStatus PLACED
    [$far_buf findITerm A] connect $near_net
    [$far_buf findITerm X] connect $far_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend cross_nets [$far_net getName]
    puts "clock: [llength $iterms] sinks of [$inst getName] in the $region rows go round the banks from the $home"
  }
}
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

# Build the branches round the banks first, then the gated subtrees, which
# take a branch's first buffer as a sink as late as the branch, then each
# region's tree, which takes a gate's clock pin as a sink as late as the
# gate and its subtree, and last the trunk from the port to the taps, which
# the tree builder balances against the regions' own latency.
# IHP's fanout limit of 8 binds the leaves of the tree too
if {[llength $cross_nets] > 0} {
  clock_tree_synthesis {*}[tool_options clock_tree_synthesis] -root_buf $CTS_GATED_ROOT_BUF -buf_list $CTS_GATED_BUF_LIST \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUF_DISTANCE \
    -clk_nets $cross_nets
  # hold the branches under the gated subtrees
  set_dont_touch [get_cells clkbuf_*]
}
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

# Clock each bank ahead of the registers that capture its read data, from
# an earlier point of the tree. The read takes 5.5 ns of the 6.666 ns
# period, and the bank's clock came 0.03 ns after its capture registers',
# where its inputs keep over 1.5 ns of setup slack.
set capture_pins [get_pins $BANK_CAPTURE_CLOCK_PINS]
lassign [top_register_mean $capture_pins] capture_mean capture_count
puts [format "clock: %d bank capture registers at %.3f ns" $capture_count $capture_mean]
if {$capture_count == 0} {
  error "no bank capture registers $BANK_CAPTURE_CLOCK_PINS"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $BANK_CELL} {
    top_clock_from_tree [$inst getName]/A_CLK clk [expr {$capture_mean - $BANK_CLOCK_LEAD - $BANK_CLOCK_BUFFER_DELAY}] \
      $BANK_CLOCK_REACH $BANK_CLOCK_PAD "bank [$inst getName]" 0 clkbuf_bank_delay 0
    # Give the bank a buffer of its own, so that its clock pin's load slows
    # no register on the tree point that now drives it
    set pin_box [[$inst findITerm A_CLK] getBBox]
    insert_buffer -buffer_cell $BANK_CLOCK_PAD -load_pins [get_pins [$inst getName]/A_CLK] \
      -buffer_name clkbuf_bank_own -net_name clknet_bank_own \
      -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
  }
}

detailed_placement
global_connect
estimate_parasitics -placement
# The buffers and inverters between the scan chains' last registers and the
# scan output ports, walked back from each port to the register.
proc scan_output_path_insts {} {
  set found {}
  foreach bterm [port_bits $::SCAN_OUT] {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          break
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set inputs [signal_iterms $inst INPUT]
      if {[llength $inputs] != 1 || [[$inst getMaster] isSequential] || $inst in $found} {
        break
      }
      lappend found $inst
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $found
}

hold_spare_flops 1
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
# Keep the size of the cells between the chains' last registers and the scan
# outputs through hold repair. A chain can end on a register that also
# drives a bank input, and hold repair had turned the buffer ahead of that
# fork into a 0.73 ns delay cell, which the scan output then paid in the
# functional mode's flat timing.
set scan_output_cells [scan_output_path_insts]
puts "hold: [llength $scan_output_cells] cells on the scan outputs' paths keep their size"
foreach inst $scan_output_cells {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
foreach inst $scan_output_cells {
  $inst setDoNotTouch 0
}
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
