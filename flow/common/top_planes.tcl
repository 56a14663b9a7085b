# Plane instances at the top

proc top_plane_index {inst} {
  if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index]} {
    error "plane [$inst getName] has no number in its name"
  }
  return [scan $index %d]
}

# Return the plane instances by their number, 0 first.
proc top_planes {} {
  set numbered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::PLANE_CELL} {
      lappend numbered [list [top_plane_index $inst] $inst]
    }
  }
  set numbered [lsort -integer -index 0 $numbered]
  set indexes {}
  set planes {}
  foreach entry $numbered {
    lappend indexes [lindex $entry 0]
    lappend planes [lindex $entry 1]
  }
  if {$indexes ne {0 1 2 3}} {
    error "expected planes 0 to 3 of $::PLANE_CELL, found [llength $planes] numbered $indexes"
  }
  return $planes
}

# Signal pins of a placed plane on its north or south edge.
proc top_plane_edge_pins {plane edge} {
  set box [$plane getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins {}
  foreach iterm [$plane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set y [[$iterm getBBox] yCenter]
    if {($edge eq "north") == ($y > $middle)} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Span of pins along x, in database units.
proc top_pin_span {iterms} {
  set low ""
  set high ""
  foreach iterm $iterms {
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}

proc top_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cell] > 0 && ![get_property [lindex $cell 0] is_sequential]}]
}

# Cells on a net other than the plane, combinational only.
proc top_net_logic {net plane} {
  set cells {}
  if {$net eq "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $plane && [top_is_logic $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The clamps of a plane's outputs on one edge: the loads of each output
# pin. On the north edge also the buffers of the plane's north ports.
proc top_clamp_cells {plane edge} {
  set cells {}
  foreach iterm [top_plane_edge_pins $plane $edge] {
    if {$edge eq "north" || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend cells {*}[top_net_logic [$iterm getNet] $plane]
    }
  }
  if {$edge eq "north"} {
    foreach bterm [top_north_ports [top_plane_index $plane]] {
      lappend cells {*}[top_net_logic [$bterm getNet] $plane]
    }
  }
  return [lsort -unique $cells]
}

# Fence every cell that repair has put on a net of the north rows since
# the last call: a plane's north pins and north ports. Outside the fence,
# the legalizer put such cells beyond its west end, up to 400 um from the
# pins they serve, and their wires then crowded the rows along the edge.
proc top_fence_north_cells {} {
  set block [ord::get_db_block]
  set added 0
  foreach plane [top_planes] {
    set region [$block findRegion north_clamps_[top_plane_index $plane]]
    foreach inst [top_clamp_cells $plane north] {
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr added
      }
    }
  }
  puts "place: $added more cells on north nets fenced in the north rows"
  return $added
}

proc top_north_ports {index} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::NORTH_PINS {
      if {[string match [format $pattern $index] [$bterm getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Nets from a plane output to its clamp, which must stay unbuffered.
proc top_clamp_nets {} {
  set nets {}
  foreach plane [top_planes] {
    foreach iterm [$plane getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Largest clock insertion delay that a plane's timing view gives.
proc top_plane_insertion {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set insertion ""
  set start 0
  while {[regexp -start $start -indices {max_clock_tree_path} $text where]} {
    set start [lindex $where 1]
    foreach edge {cell_rise cell_fall} {
      if {[regexp -start $start "$edge\[^\{\]*\{\[^\}\]*values\\s*\\((\[^)\]*)\\)" $text -> values]} {
        set numbers [regexp -all -inline {[-0-9.eE+]+} $values]
        set least [lindex [lsort -real $numbers] 0]
        if {$insertion eq "" || $least > $insertion} {
          set insertion $least
        }
      }
    }
  }
  if {$insertion eq ""} {
    error "$lib_file gives no clock insertion delay"
  }
  return $insertion
}

# The clock pin of the plane, as its timing view marks it.
proc top_plane_clock_pin {} {
  set clock_pins {}
  foreach port [get_lib_pins */$::PLANE_CELL/*] {
    if {[get_property $port is_clock]} {
      lappend clock_pins [get_name $port]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] != 1} {
    error "$::PLANE_CELL has clock pins {$clock_pins}, expected one"
  }
  return $clock_pins
}

# Ideal clock arrival at a pin: the clock delay of the worst setup check
# there.
proc top_ideal_clock_arrival {pin} {
  set ends [find_timing_paths -to $pin -path_delay max]
  if {[llength $ends] == 0} {
    error "no timed path ends at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
}

# Before the clock tree, clock each plane early by its insertion delay,
# as the tree will, so that its ports are timed against the registers.
# The latency is set relative to the arrival that the timer already
# gives the pin, since some timers take a block's tree into account.
proc top_plane_clock_latency {} {
  set insertion [top_plane_insertion $::PLANE_LIBS($::SETUP_CORNER)]
  set clock_pin [top_plane_clock_pin]
  set data_pins {}
  foreach port [get_lib_pins */$::PLANE_CELL/*] {
    if {![get_property $port is_clock] && [get_property $port direction] eq "input"} {
      lappend data_pins [get_name $port]
    }
  }
  foreach plane [top_planes] {
    set name [$plane getName]
    set probe ""
    foreach data_pin [lsort -unique $data_pins] {
      set pin [get_pins -quiet $name/$data_pin]
      if {[llength $pin] > 0 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        set probe $pin
        break
      }
    }
    if {$probe eq ""} {
      error "no timed input of $name to measure its clock"
    }
    set before [top_ideal_clock_arrival $probe]
    set_clock_latency [expr {-$insertion - $before}] [get_pins $name/$clock_pin]
    set after [top_ideal_clock_arrival $probe]
    if {abs($after + $insertion) > 0.001} {
      error [format "%s clock arrives at %.3f ns, not at -%.3f ns" $name $after $insertion]
    }
  }
  puts [format "planes: clock pins early by %.3f ns, the insertion delay of %s" \
    $insertion [file tail $::PLANE_LIBS($::SETUP_CORNER)]]
  return $insertion
}

proc top_port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}

# Utilization of the center between planes 1 and 2, over its full height.
proc top_center_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set planes [top_planes]
  set low [[[lindex $planes 1] getBBox] xMax]
  set high [[[lindex $planes 2] getBBox] xMin]
  set core [$block getCoreArea]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set x [[$inst getBBox] xCenter]
    if {$x >= $low && $x < $high} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
    }
  }
  set area [expr {double($high - $low) * [$core dy] / $dbu / $dbu}]
  set summary [format "center: %s, %.2f x %.2f um, %d cells, cell area %.0f um2, utilization %.1f%%" \
    $stage [expr {($high - $low) / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $cells $cell_area [expr {100.0 * $cell_area / $area}]]
  puts $summary
  set report [open [report_file ${stage}_center.rpt] w]
  puts $report $summary
  close $report
}

# The port that a plane pin meets directly or through one cell, its clamp
# or a buffer.
proc top_pin_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ![top_is_logic $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        foreach bterm [[$output getNet] getBTerms] {
          return $bterm
        }
      }
    }
  }
  return NULL
}

# Compare each plane's clock pin with the mean arrival at the top's own
# registers; the tree should reach the pin early by the plane's insertion
# delay. Needs the tree, propagated clocks and the signoff SDC helpers.
proc top_report_plane_clocks {stage clock corner lib_file} {
  set insertion [top_plane_insertion $lib_file]
  set mean [mean_clock_arrival $clock $corner]
  set clock_pin [top_plane_clock_pin]
  set report [open [report_file ${stage}_plane_clocks.rpt] w]
  set worst 0.0
  foreach plane [top_planes] {
    set pin [get_pins [$plane getName]/$clock_pin]
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
      error "no rising $clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set lead [expr {$mean - $arrival}]
    set worst [expr {max($worst, abs($lead - $insertion))}]
    set line [format "%s: %s clock pin at %.3f ns, registers at %.3f ns, early by %.3f ns for an insertion delay of %.3f ns" \
      $stage [$plane getName] $arrival $mean $lead $insertion]
    puts $line
    puts $report $line
  }
  close $report
  return $worst
}

# Put every cell's supply pins on the top's own supplies. A cell added
# for a plane pin, such as an antenna diode, can take the plane's VDD_PL,
# which global_connect does not undo.
proc top_connect_cell_supplies {} {
  set block [ord::get_db_block]
  set nets [dict create POWER [$block findNet $::POWER_NET] GROUND [$block findNet $::GROUND_NET]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::PLANE_CELL} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind in {POWER GROUND} && [$iterm getNet] ne [dict get $nets $kind]} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [dict get $nets $kind]
        incr moved
      }
    }
  }
  if {$moved > 0} {
    puts "supplies: $moved cell supply pins moved to $::POWER_NET and $::GROUND_NET"
  }
}

# Put an antenna diode beside each plane input but the clock, in the first
# free row beside the plane and in the fence of that edge, and return the
# count. The legalizer spreads them along the edge.
proc top_plane_input_diodes {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set clock_pin [top_plane_clock_pin]
  set count 0
  foreach plane [top_planes] {
    set index [top_plane_index $plane]
    set box [$plane getBBox]
    foreach iterm [$plane getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getIoType] ne "INPUT" ||
          [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq $clock_pin} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yCenter] > [$box yCenter]} {
        set edge north
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set edge south
        set y [expr {[$box yMin] - 2 * $row_height}]
      }
      set diode [odb::dbInst_create $block $master plane_diode_${index}_$count]
      $diode setLocation [expr {[$pin xCenter] - [$master getWidth] / 2}] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      [$block findRegion ${edge}_clamps_$index] addInst $diode
      incr count
    }
  }
  return $count
}

# Plane outputs whose wires inside the plane run on layers below the one
# where the abstract puts the driver's diffusion, with more than the given
# metal area (um2) there. A gate at the top sees those wires unprotected.
proc top_exposed_plane_outputs {lef_file limit} {
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set handle [open $lef_file r]
  set exposed {}
  set pin ""
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
      set output 0
      set metal {}
      set diffusion ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[lrange $words 0 1] eq {DIRECTION OUTPUT}} {
      set output 1
    } elseif {[lindex $words 0] eq "ANTENNAPARTIALMETALAREA"} {
      dict incr metal [lindex $words 3] 0
      dict set metal [lindex $words 3] [expr {[dict get $metal [lindex $words 3]] + [lindex $words 1]}]
    } elseif {[lindex $words 0] eq "ANTENNADIFFAREA"} {
      set diffusion [lindex $words 3]
    } elseif {[lrange $words 0 1] eq [list END $pin]} {
      if {$output && $diffusion ne ""} {
        set below 0.0
        dict for {layer area} $metal {
          if {[lsearch $layers $layer] < [lsearch $layers $diffusion]} {
            set below [expr {$below + $area}]
          }
        }
        if {$below > $limit} {
          lappend exposed $pin
        }
      }
      set pin ""
    }
  }
  close $handle
  return $exposed
}

# Put an antenna diode beside each plane output that the abstract leaves
# exposed, as for the inputs, and return the count.
proc top_plane_output_diodes {cell lef_file limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set exposed [top_exposed_plane_outputs $lef_file $limit]
  set count 0
  foreach plane [top_planes] {
    set index [top_plane_index $plane]
    set box [$plane getBBox]
    foreach iterm [$plane getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni $exposed} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yCenter] > [$box yCenter]} {
        set edge north
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set edge south
        set y [expr {[$box yMin] - 2 * $row_height}]
      }
      set diode [odb::dbInst_create $block $master plane_output_diode_${index}_$count]
      $diode setLocation [expr {[$pin xCenter] - [$master getWidth] / 2}] $y
      $diode setPlacementStatus PLACED

      # connect through the clamp net's hold, which stays on
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $held
      [$block findRegion ${edge}_clamps_$index] addInst $diode
      incr count
    }
  }
  return $count
}

# Set the minimum output delay of the given outputs to minus the margin,
# for hold repair. The flow counts port budgets from the mean clock arrival
# at the top's own registers. The block's mean, which the planes' registers
# dominate, shares less of the tree with the launching registers, so flat
# timing reads the outputs' hold up to 0.15 ns worse than the top does.
proc top_output_hold_margin {patterns margin} {
  set core [at_mean_arrival clk]
  set ports [get_ports $patterns -filter "direction == output"]
  set_output_delay {*}$core -min [expr {-$margin}] $ports
  puts [format "hold: %d outputs repaired to a margin of %.3f ns" [llength $ports] $margin]
}

# Repair hold on the north ports' paths to a margin over the block's mean
# clock arrival, in and out, as for the PHY strip's outputs. Without it the
# ECO stage's flat timing found every page-buffer data input of the planes
# under its target, down to -0.023 ns, and the delay cells that it then put
# in the north rows did not route. The inputs that the planes' control
# logic reads (the ready and busy flags) are left out: padded, their flat
# setup fell to +0.048 ns.
proc top_north_hold_margin {input_patterns output_patterns margin output_margin} {
  set core [at_mean_arrival clk]
  set inputs [get_ports $input_patterns -filter "direction == input"]
  set outputs [get_ports $output_patterns -filter "direction == output"]
  set_input_delay {*}$core -min [expr {-$margin}] $inputs
  set_output_delay {*}$core -min [expr {-$output_margin}] $outputs
  puts [format "hold: %d north inputs repaired to a margin of %.3f ns and %d outputs to %.3f ns" \
    [llength $inputs] $margin [llength $outputs] $output_margin]
}

# Registers and clock gates below a clock buffer of the tree
proc top_clock_cone {inst} {
  set registers 0
  set gates 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf* [$load getName]]} {
      lassign [top_clock_cone $load] more_registers more_gates
      incr registers $more_registers
      incr gates $more_gates
    } elseif {[string match *lgcp* [[$load getMaster] getName]]} {
      incr gates
    } else {
      incr registers
    }
  }
  return [list $registers $gates]
}

# Put a chain of cells ahead of the largest branch of the tree that holds top
# registers and no plane clock gate, and return that branch's register
# count. The tree builder leads the planes' clock pins by about 0.1 ns
# less than their insertion delay, so their registers ran that much later
# than the top's.
proc top_delay_register_branch {cells} {
  set block [ord::get_db_block]
  set branch ""
  set largest 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    lassign [top_clock_cone $inst] registers gates
    if {$gates > 0 || $registers <= $largest} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match clkbuf* [$driver getName]] && [lindex [top_clock_cone $driver] 1] > 0} {
      set branch $inst
      set largest $registers
    }
  }
  if {$branch eq ""} {
    error "no branch of top registers alone in the clock tree"
  }
  set location [$branch getLocation]
  set place [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  set load [get_pins [$branch getName]/A]
  foreach cell $cells {
    set added [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name clkbuf_register_delay -location $place]
    set load [get_pins [get_name $added]/A]
  }
  puts "clock: [join $cells {, }] ahead of [$branch getName] with $largest registers"
  return $largest
}

# Clock the AXI clock gate from the point of the core tree at which the
# AXI registers, behind the gate and their own tree, come out at the core
# registers' mean arrival. Built as a sink of the core registers' branch,
# the gate would take the delay that aligns those registers with the
# planes, and the AXI registers would run late.
proc top_align_axi_clock {gate_pin divider_pin mux_test_pin test_lead axi_clock core_clock reach_um pad_cell
    delay_cell} {
  set block [ord::get_db_block]
  set gate [get_pins $gate_pin]
  set divider [get_pins $divider_pin]
  if {[llength $gate] != 1 || [llength $divider] != 1} {
    error "no single AXI clock gate pin $gate_pin or divider clock pin $divider_pin"
  }
  set gate_name [get_full_name $gate]
  set divider_name [get_full_name $divider]
  lassign [top_register_mean [all_registers -clock $axi_clock -clock_pins]] axi_mean axi_count
  lassign [top_register_mean [all_registers -clock $core_clock -clock_pins]] core_mean core_count
  set behind [expr {$axi_mean - [get_property $gate arrival_max_rise]}]
  puts [format "clock: %d AXI registers at %.3f ns, %.3f ns behind the gate; %d core registers at %.3f ns" \
    $axi_count $axi_mean $behind $core_count $core_mean]
  top_clock_from_tree $gate_name $core_clock [expr {$core_mean - $behind}] $reach_um $pad_cell "AXI clock gate"
  estimate_parasitics -placement

  # The divider only makes the forwarded clock at the axi_clk port. Clock
  # it so that the clock mux gives its edge with the gate's, as if one clock
  # served the port and the AXI registers. Left in the tree, the port
  # clock comes about 1.2 ns after the AXI registers' edge, and their
  # outputs miss hold by up to 1.15 ns.
  set gate_out [get_property [get_pins [file dirname $gate_name]/GCLK] arrival_max_rise]
  set mux_inst [file dirname $mux_test_pin]
  set through [expr {[get_property [get_pins $mux_inst/X] arrival_max_rise] - [get_property $divider arrival_max_rise]}]
  top_clock_from_tree $divider_name $core_clock [expr {$gate_out - $through}] $reach_um $pad_cell divider
  estimate_parasitics -placement

  # In test mode the clock mux passes the core clock on A1 in place of the
  # divider's output on A0. Give A1 the arrival that A0 now has, less the
  # lead, so that the forwarded clock keeps its place in shift too.
  set divided [get_property [get_pins $mux_inst/A0] arrival_max_rise]
  top_clock_from_tree $mux_test_pin $core_clock [expr {$divided - $test_lead}] $reach_um $pad_cell \
    "clock mux test input"

  # Put a delay cell ahead of the next register's scan input. The divider
  # now clocks that far ahead of its chain neighbour, and hold repair would
  # pad the divider's output, which also starts the forwarded clock.
  set flop [$block findInst [file dirname $divider_name]]
  set scan_pins {}
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend scan_pins [get_pins [[$load getInst] getName]/SCD]
    }
  }
  if {[llength $scan_pins] > 0} {
    insert_buffer -buffer_cell $delay_cell -load_pins $scan_pins -buffer_name scan_delay_divider
  }
  estimate_parasitics -placement
}

# Mean rising arrival at the kit's registers among the given clock pins
proc top_register_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {![string match sg13g2_* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# Clock each top register that the tree reaches more than late_ns after the
# top registers' mean from the latest tree buffer within reach_um that
# arrives by the mean and drives fewer than max_loads pins, padded up to the
# mean. The tree builder keeps its buffers out of the planes' north fences,
# and a branch to the power controller's isolation register in the north
# rows between planes 0 and 1 ran four times across plane 1's fence
# (450 um each way), which clocked that register 0.53 ns after the mean at
# sign-off, over the port registers' 0.5 ns.
proc top_clock_late_sinks {core_clock late_ns reach_um pad_cell max_loads} {
  lassign [top_register_mean [all_registers -clock $core_clock -clock_pins]] mean count
  set late {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock $core_clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $mean + $late_ns} {
      # a register behind a clock gate keeps its gate: its branch is moved
      # by top_clock_late_gates
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst ne "NULL" && [top_clock_gate_of [$inst findITerm [file tail [get_full_name $pin]]]] ne ""} {
        continue
      }
      lappend late [get_full_name $pin]
    }
  }
  set kept 0
  foreach name $late {
    # leave a register that no tree point within reach can clock earlier
    if {[catch {top_clock_from_tree $name $core_clock $mean $reach_um $pad_cell "late register [file dirname $name]" \
        $max_loads clkbuf_late} message]} {
      puts "clock: late register [file dirname $name] kept: $message"
      incr kept
    }
  }
  puts [format "clock: %d of %d registers more than %.3f ns after the mean of %.3f ns moved, %d kept" \
    [expr {[llength $late] - $kept}] $count $late_ns $mean $kept]
  top_remove_idle_clock_buffers
  return [llength $late]
}

# The clock gate above a clock pin through the tree's buffers, or ""
proc top_clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock each clock gate whose registers arrive on average more than the
# tolerance after the top registers' mean from an earlier tree point, so
# that its branch lands on the mean. The tree builder balances gated
# against free branches coarsely: on release 2.0's layouts the branches
# behind the crossbar's gates came 0.15 to 0.20 ns after the mean, and
# pairs from a free register into them missed the skew limit.
proc top_clock_late_gates {core_clock tolerance reach_um} {
  set block [ord::get_db_block]
  lassign [top_register_mean [all_registers -clock $core_clock -clock_pins]] mean count
  set branches [dict create]
  foreach pin [all_registers -clock $core_clock -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || ![string match sg13g2_* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [top_clock_gate_of [$inst findITerm [file tail $name]]]
    if {$gate ne ""} {
      dict lappend branches [$gate getName] [get_property $pin arrival_max_rise]
    }
  }
  set moved 0
  set kept 0
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  dict for {gate arrivals} $branches {
    set branch [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set excess [expr {$branch - $mean}]
    if {$excess <= $tolerance} {
      continue
    }
    set inst [$block findInst $gate]
    set iterm [$inst findITerm CLK]
    set pin_box [$iterm getBBox]
    set original [$iterm getNet]
    set before [get_property [get_pins $gate/CLK] arrival_max_rise]
    set target [expr {$before - $excess}]
    # ungated tree points within reach that arrive before the pin does now
    set candidates {}
    foreach candidate [$block getInsts] {
      set name [$candidate getName]
      if {![string match clkbuf* $name] || [top_clock_gate_of [$candidate findITerm A]] ne "" ||
          ![string match sg13g2_buf* [[$candidate getMaster] getName]]} {
        continue
      }
      set box [$candidate getBBox]
      if {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter]) > $reach} {
        continue
      }
      set arrival [get_property [get_pins $name/X] arrival_max_rise]
      if {$arrival < $before - 0.02} {
        lappend candidates [list $arrival $candidate]
      }
    }
    # try the latest eight and keep the one that lands nearest the target
    set best ""
    set best_error [expr {abs($before - $target)}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 7] {
      set candidate [lindex $entry 1]
      $iterm disconnect
      $iterm connect [[$candidate findITerm X] getNet]
      estimate_parasitics -placement
      set error [expr {abs([get_property [get_pins $gate/CLK] arrival_max_rise] - $target)}]
      if {$error < $best_error - 0.01} {
        set best $candidate
        set best_error $error
      }
      $iterm disconnect
      $iterm connect $original
    }
    set label [format "clock gate %s (%d registers, %.3f ns late)" $gate [llength $arrivals] $excess]
    if {$best eq ""} {
      estimate_parasitics -placement
      puts "clock: $label kept: no tree point within $reach_um um lands it nearer its target"
      incr kept
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    estimate_parasitics -placement
    puts [format "clock: %s moved from %.3f ns to %s, %.3f ns, target %.3f ns" $label $before [$best getName] \
      [get_property [get_pins $gate/CLK] arrival_max_rise] $target]
    incr moved
  }
  puts [format "clock: %d of %d clock gates more than %.3f ns late moved, %d kept" $moved [dict size $branches] $tolerance $kept]
  return $moved
}

# Remove the tree buffers that drive nothing, and then those that only
# drove them
proc top_remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "clock: $removed tree buffers that drove nothing removed"
  return $removed
}

# Move a clock pin to the latest buffer of the ungated core tree within
# reach that arrives before the target, then pad it with clock buffers up
# to the target.
proc top_clock_from_tree {pin_name core_clock target reach_um pad_cell label {max_loads 0} {pad_name clkbuf_axi_delay}
    {max_pads 24}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [file dirname $pin_name]]
  set iterm [$inst findITerm [file tail $pin_name]]
  set box [$inst getBBox]
  set reach [expr {round($reach_um * $dbu)}]
  set root [$block findNet $core_clock]
  set before [get_property [get_pins $pin_name] arrival_max_rise]

  set best ""
  set best_arrival 0.0
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if {![string match clkbuf* $name] || [string match clkbuf_axi_delay* $name] || [string match clkbuf_late* $name]} {
      continue
    }
    if {$max_loads > 0 && [llength [[[$candidate findITerm X] getNet] getITerms]] > $max_loads} {
      continue
    }
    set near [$candidate getBBox]
    if {abs([$near xCenter] - [$box xCenter]) + abs([$near yCenter] - [$box yCenter]) > $reach} {
      continue
    }

    # take only buffers that the clock port reaches through buffers alone
    set up $candidate
    set free 1
    while {1} {
      set net [[$up findITerm A] getNet]
      if {$net eq $root} {
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        set free 0
        break
      }
      set up $driver
    }
    if {!$free} {
      continue
    }
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no clock tree point within $reach_um um before $target ns for the $label"
  }
  $iterm disconnect
  $iterm connect [[$best findITerm X] getNet]
  estimate_parasitics -placement

  # pad up to the target, one buffer at a time
  lassign [$inst getLocation] x y
  set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set pads 0
  while {[get_property [get_pins $pin_name] arrival_max_rise] < $target - 0.06 && $pads < $max_pads} {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin_name] -buffer_name $pad_name -location $place
    estimate_parasitics -placement
    incr pads
  }
  puts [format "clock: %s moved from %.3f ns to %s at %.3f ns and %d buffers, %.3f ns, target %.3f ns" \
    $label $before [$best getName] $best_arrival $pads [get_property [get_pins $pin_name] arrival_max_rise] $target]
}

# Hold the buffers at the given input ports through hold repair, so that
# the delay goes on the short branches behind them. Resized into delay
# cells, they had slowed every path from their port, and the CA and DQ
# inputs' long paths missed flat setup by 0.08 to 0.15 ns.
proc top_hold_input_buffers {patterns hold} {
  set held 0
  foreach port [get_ports $patterns -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer]} {
        if {$hold} {
          set_dont_touch $cell
        } else {
          unset_dont_touch $cell
        }
        incr held
      }
    }
  }
  return $held
}
