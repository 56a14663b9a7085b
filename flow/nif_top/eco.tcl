# Top hold ECO on the routed layout: a delay cell ahead of each load where
# the flat timing of both levels reads hold under ECO_HOLD_TARGET, chosen
# from the top's own timing, then routed again on the changed nets alone

source [file join [file dirname [info script]] settings.tcl]
stage_begin eco

open_checkpoint skew
read_constraints_with_tree
read_constraints $FUNC_SDC_FILE
# hold is timed with test_mode and scan_en free, as hold repair times it
unset_case_analysis [get_ports {test_mode scan_en}]
set block [ord::get_db_block]

# Pin, port or plane pin of the top by its name in the flat netlist
proc eco_object {kind name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  if {$kind eq "port"} {
    set found [get_ports -quiet $pattern]
  } else {
    set found [get_pins -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "eco: $kind $name not found in the layout"
  }
  return $found
}

# Worst slack through a set of loads: hold at the hold corner with test_mode
# and scan_en free, setup at the setup corner in the functional mode
proc eco_slack {loads side} {
  if {$side eq "max"} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  set worst 1e30
  foreach load $loads {
    set slack [get_property $load [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$side eq "max"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  return $worst
}

# Links first: on each south link that the flat timing reads over the
# plane's budget, or within the guard of it, size up the top's cells on its
# worst path, the one that gains most at each step, until the top's own
# timing of the link has gained what the flat timing asked for
proc eco_link_metric {pin direction} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  if {$direction eq "setup_off"} {
    eco_off_cases 1
  }
  if {$direction in {setup setup_off}} {
    set value [get_property $pin slack_max]
  } elseif {$direction eq "input"} {
    set value [expr {-[get_property $pin arrival_max]}]
  } else {
    set value [get_property $pin slack_max]
  }
  if {$direction eq "setup_off"} {
    eco_off_cases 0
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return $value
}

# Set or take away the constant values that the constraints of the modes
# with VDD_PL off add (their set_case_analysis lines), for a setup row whose
# worst flat path lies in such a mode
proc eco_off_cases {on} {
  foreach sdc $::ECO_OFF_SDC {
    set input [open $sdc]
    set lines [split [read $input] \n]
    close $input
    foreach line $lines {
      if {[regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value objects]} {
        if {$on} {
          eval [list set_case_analysis $value] [list [uplevel #0 [list subst $objects]]]
        } else {
          eval [list unset_case_analysis] [list [uplevel #0 [list subst $objects]]]
        }
      }
    }
  }
}

# The next stronger cell of the same function, or nothing
proc eco_stronger {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> function size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${function}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $function]_(\\d+)\$" $name -> other] && $other > $size &&
        $name ni $::DONT_USE_CELLS && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Cells that the ECO leaves at their size: registers, whose clock wires it
# would have to route again, clamps, clock gates, spares, delay cells, the
# ECO's own hold cells, and any dont_touch cell. A buffer that hold repair
# added may be sized up: each trial keeps the hold slack of the pin at or
# above its floor, and on a north input such a buffer can hold 0.27 ns of a
# path with more than 0.28 ns of hold to spare.
proc eco_sizable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![regexp {^(u_iso|spare_|eco_hold)} $name] &&
                ![regexp {lgcp|_df|_dl|_sdf} [[$inst getMaster] getName]]}]
}

# A delay cell that hold repair put on a path before the clock trees were
# trimmed, where the hold slack through it has since grown: the ECO may
# swap it for a shorter delay cell or a buffer on a setup path, where the
# hold slack at its output stays at the floor or above after the swap. On the layouts of 4d65ea4 a
# 0.90 ns sg13g2_dlygate4sd2_1 on the sequencer's array_tag_q[1] kept
# 0.50 ns of hold through it, and its path read +0.140 ns of flat setup
# with VDD_PL off.
proc eco_delay_swappable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![regexp {^(u_iso|spare_|eco_hold)} $name] &&
                [regexp $::ECO_DELAY_SWAP_PATTERN [[$inst getMaster] getName]]}]
}

set resized {}
set link_report [open [report_file eco_links.rpt] w]
puts $link_report "plane\tport\tdirection\tflat_link\tneed\tgain\thold_after\tchanges"
set input [open $ECO_LINK_LIST]
set lines [split [string trim [read $input]] \n]
close $input
if {[lindex [split [lindex $lines end] \t] 0] ne "finished"} {
  error "eco: $ECO_LINK_LIST has no closing line"
}
set link_unmet 0
estimate_parasitics -placement
set slew_sized 0
foreach line [lrange $lines 1 end-1] {
  lassign [split $line \t] plane direction port link need cells

  # a plane pin over its slew limit: its driver two sizes up at most
  if {$direction eq "slew"} {
    foreach step {1 2} {
      if {$cells eq "" || ![eco_sizable $cells]} {
        break
      }
      set inst [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $cells]]
      set stronger [eco_stronger [get_property $inst ref_name]]
      if {$stronger ne ""} {
        puts $link_report "top\t$port\tslew\t$link\t$need\t0\t0\t$cells:[get_property $inst ref_name]>$stronger"
        replace_cell $inst $stronger
        dict set resized $cells 1
        incr slew_sized
      }
    }
    continue
  }

  if {$direction in {setup setup_off}} {
    set pin [eco_object [expr {[string first / $port] < 0 ? "port" : "pin"}] $port]
  } else {
    set pin [eco_object pin $plane/$port]
  }
  set start [eco_link_metric $pin $direction]
  set hold_floor [expr {min($ECO_LINK_HOLD_FLOOR, [eco_slack [list $pin] min])}]
  set gain 0.0
  set changes {}
  for {set step 0} {$step < $ECO_LINK_STEPS && $gain < $need} {incr step} {
    set best ""
    foreach name [split $cells " "] {
      set swap [expr {$direction in {setup setup_off} && [eco_delay_swappable $name]}]
      if {![eco_sizable $name] && !$swap} {
        continue
      }
      set inst [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
      set master [get_property $inst ref_name]
      if {$swap} {
        set choices [lsearch -all -inline -not -exact $ECO_DELAY_SWAP_CELLS $master]
      } else {
        set choices [eco_stronger $master]
      }
      foreach stronger $choices {
        replace_cell $inst $stronger
        estimate_parasitics -placement
        set trial [expr {[eco_link_metric $pin $direction] - $start}]
        set hold [eco_slack [list $pin] min]
        if {$swap} {
          set hold [expr {min($hold, [eco_slack [get_pins -of_objects $inst -filter "direction == output"] min] - $ECO_DELAY_SWAP_HOLD + $hold_floor)}]
        }
        replace_cell $inst $master
        if {$hold >= $hold_floor && $trial > $gain + 0.002 && ($best eq "" || $trial > [lindex $best 2])} {
          set best [list $name $stronger $trial]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name stronger gain
    set inst [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    lappend changes "$name:[get_property $inst ref_name]>$stronger"
    replace_cell $inst $stronger
    dict set resized $name 1
  }
  estimate_parasitics -placement
  set hold_after [eco_slack [list $pin] min]
  if {$gain < $need} {
    incr link_unmet
  }
  puts $link_report [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $plane $port $direction $link $need $gain $hold_after [join $changes " "]]
}
close $link_report
puts "eco: [expr {[llength $lines] - 2}] south links, setup endpoints and plane pins, [dict size $resized] cells sized up, $link_unmet short of their need, $slew_sized sizings for slew (report eco_links.rpt)"

# Merge the lists of every mode: each load's worst slack, grouped by driver
set needs {}
set kinds {}
foreach list_file $ECO_HOLD_LISTS {
  set input [open $list_file]
  set lines [split [string trim [read $input]] \n]
  close $input
  if {[lindex [split [lindex $lines end] \t] 0] ne "finished"} {
    error "eco: $list_file has no closing line"
  }
  foreach line [lrange $lines 1 end-1] {
    lassign [split $line \t] mode kind driver load slack endpoint
    if {![dict exists $needs $driver $load] || $slack < [dict get $needs $driver $load]} {
      dict set needs $driver $load $slack
    }
    dict set kinds $driver $kind
  }
}
puts "eco: [dict size $needs] drivers with loads under the target of $ECO_HOLD_TARGET ns"

estimate_parasitics -placement
set report [open [report_file eco_hold.rpt] w]
puts $report "driver\tkind\tloads\tflat_slack\tneed\tcell\tgain\tsetup_before\tsetup_after"
set added {}
set touched {}
set unmet 0
foreach driver [lsort [dict keys $needs]] {
  set kind [dict get $kinds $driver]
  set loads {}
  set worst 1e30
  dict for {load slack} [dict get $needs $driver] {
    lappend loads [eco_object $kind $load]
    set worst [expr {min($worst, $slack)}]
  }
  set need [expr {$ECO_HOLD_TARGET - $worst}]
  set driver_pin [eco_object pin $driver]
  set net [get_nets -of_objects $driver_pin]
  set db_net [$block findNet [get_full_name $net]]
  if {[$db_net isDoNotTouch]} {
    puts "eco: $driver drives a dont_touch net, left as it is"
    incr unmet
    continue
  }
  # place the cell at the loads, or beside the driver for an output port
  set xs {}
  set ys {}
  foreach name [expr {$kind eq "port" ? [list $driver] : [dict keys [dict get $needs $driver]]}] {
    set parts [split $name /]
    set db_inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set box [[$db_inst findITerm [lindex $parts end]] getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  # plane pins keep their antenna diodes, which move with them
  set moved $loads
  if {$kind eq "plane"} {
    foreach other [get_pins -of_objects $net] {
      if {[string match plane_diode_* [get_full_name $other]]} {
        lappend moved $other
      }
    }
  }
  set hold_before [eco_slack $loads min]
  set setup_before [eco_slack $loads max]
  set floor [expr {min($ECO_SETUP_FLOOR, $setup_before)}]
  set inst ""
  set chosen ""
  set gain 0
  set setup_after ""
  # A plane pin's load hides a wire inside the plane, so its cell starts
  # at a stronger buffer: a drive-1 buffer on plane 2's scan_in[1] left a
  # slew of 0.74 ns at sign-off, against the planes' views' 0.63 ns.
  set cells $ECO_DELAY_CELLS
  if {$kind eq "plane"} {
    set cells [lreplace $cells 0 0 $ECO_PLANE_FIRST_CELL]
  }
  foreach cell $cells {
    if {$inst eq ""} {
      if {$kind eq "port"} {
        set inst [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
          -buffer_name eco_hold -net_name eco_hold]
      } else {
        set inst [insert_buffer -buffer_cell $cell -load_pins $moved -location [list $x $y] \
          -buffer_name eco_hold -net_name eco_hold]
      }
    } else {
      replace_cell $inst $cell
    }
    estimate_parasitics -placement
    set gain [expr {[eco_slack $loads min] - $hold_before}]
    set setup_after [eco_slack $loads max]
    set chosen $cell
    if {$setup_after < $floor && $cell ne [lindex $cells 0]} {
      # step back to the cell before, which kept setup
      set chosen [lindex $cells [expr {[lsearch $cells $cell] - 1}]]
      replace_cell $inst $chosen
      estimate_parasitics -placement
      set gain [expr {[eco_slack $loads min] - $hold_before}]
      set setup_after [eco_slack $loads max]
      break
    }
    if {$gain >= $need} {
      break
    }
  }
  if {$gain < $need || $setup_after < $floor} {
    incr unmet
  }
  set db_inst [$block findInst [get_full_name $inst]]
  lappend added $db_inst
  lappend touched [$db_inst findITerm A] [$db_inst findITerm X]
  puts $report [format "%s\t%s\t%d\t%.4f\t%.4f\t%s\t%.4f\t%.4f\t%.4f" $driver $kind [llength $loads] $worst $need $chosen $gain $setup_before $setup_after]
}
close $report
puts "eco: [llength $added] delay cells added, $unmet drivers short of the target or of setup (report eco_hold.rpt)"
if {$unmet > 0} {
  puts "eco: WARNING $unmet drivers are short of the target or of setup"
}

# the sized cells move with the new ones, and their nets are routed again
foreach name [dict keys $resized] {
  set db_inst [$block findInst $name]
  lappend added $db_inst
  foreach iterm [$db_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched $iterm
    }
  }
}

# Legalize the new and sized cells alone: every other cell is held in place
top_fence_north_cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
top_connect_cell_supplies
check_placed

# Take up the wires of every net whose pins changed, and route them again
set nets {}
foreach iterm $touched {
  dict set nets [[$iterm getNet] getName] 1
}
set cleared 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "routing: wires of $cleared changed nets taken up, [dict size $nets] nets to route"
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

set route_args [list -output_drc [report_file eco_violations.rpt] \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
detailed_route {*}$route_args
set antennas [check_antennas]
puts "routing: $antennas antenna violations after the ECO's detailed routing"
if {$antennas > 0} {
  repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN -diode_only
  global_connect
  top_connect_cell_supplies
  check_placed
  detailed_route {*}$route_args
}
puts "routing: [detailed_route_num_drvs] router violations after the ECO's detailed routing"
set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
puts "routing: $antennas antenna violations after the ECO's detailed routing"
global_connect
top_connect_cell_supplies
check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]

save_checkpoint eco
stage_end
