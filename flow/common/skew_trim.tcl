# Clock skew trim on a routed layout
#
# The tree builder balances its trees on the placement's estimates. On the
# routed and extracted layout some of its branches come out early or late:
# weak buffers that drive long wires, gated subtrees, and branches that the
# router takes round the banks. The trim times the routed layout at the
# setup corner with extracted parasitics, and moves whole branches into a
# window round each sink's target arrival: it reconnects a branch's input to
# the tree point that reaches it at the wanted time, or puts buffers ahead
# of a branch that no later point serves. Only the changed nets are routed
# again.
#
# Extraction drops the router's patches, so a pass runs in a session of its
# own: it opens the layout of the pass before, makes the changes that the
# pass before decided, routes them, saves the layout, and only then
# extracts, times and decides the next changes.

# Nominal arrival of a pin: the mean of the late and the early arrival,
# which takes the derates out
proc skew_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "INF" || $late eq "-INF" || $early eq "-INF"} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc skew_is_buffer {inst} {
  return [string match $::SKEW_BUFFER_PATTERN [[$inst getMaster] getName]]
}

# A cell of the tree: a buffer, inverter, gate or mux that passes the clock
# on; registers and macros end it
proc skew_passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[$master isSequential] && ![string match $::SKEW_GATE_PATTERN [$master getName]]} {
    return 0
  }
  return 1
}

proc skew_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc skew_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc skew_location {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Walk the tree from the clock net: skew_parent(inst) is the tree cell that
# drives it (or "" at the root), skew_input(inst) its clock input,
# skew_children(inst) the tree cells that it drives, skew_sinks(inst) the
# sink pins that it drives, and skew_open(inst) is set where a net of its
# branch leaves by a port.
proc skew_walk {root_net} {
  foreach name {skew_parent skew_input skew_children skew_sinks skew_open} {
    global $name
    array unset $name
  }
  set ::skew_roots {}
  set queue [list [list $root_net ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    if {$driver ne "" && [llength [$net getBTerms]] > 0} {
      set ::skew_open($driver) 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[skew_passes_clock $inst]} {
        set name [$inst getName]
        if {[info exists ::skew_input($name)]} {
          continue
        }
        set ::skew_parent($name) $driver
        set ::skew_input($name) $iterm
        set ::skew_children($name) {}
        set ::skew_sinks($name) {}
        if {$driver eq ""} {
          lappend ::skew_roots $name
        } else {
          lappend ::skew_children($driver) $name
        }
        set out [skew_output_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out $name]
        }
      } elseif {$driver ne ""} {
        lappend ::skew_sinks($driver) [skew_iterm_name $iterm]
      }
    }
  }
}

# Nearest cell above a tree cell that is not a plain buffer: a branch may
# only move to a point with the same one, so that no sink leaves its gate
proc skew_domain {name} {
  set up $::skew_parent($name)
  while {$up ne "" && [skew_is_buffer [[ord::get_db_block] findInst $up]]} {
    set up $::skew_parent($up)
  }
  return $up
}

# Errors of the target sinks under a tree cell, and whether a sink without
# a target (or a port) lies under it
proc skew_gather {name} {
  set errors {}
  set fixed [info exists ::skew_open($name)]
  foreach pin $::skew_sinks($name) {
    if {[dict exists $::skew_error $pin]} {
      lappend errors [dict get $::skew_error $pin]
    } else {
      set fixed 1
    }
  }
  foreach child $::skew_children($name) {
    lassign [skew_gather $child] child_errors child_fixed
    lappend errors {*}$child_errors
    set fixed [expr {$fixed || $child_fixed}]
  }
  set ::skew_sub_errors($name) $errors
  set ::skew_sub_fixed($name) $fixed
  return [list $errors $fixed]
}

proc skew_descendants {name} {
  set found [list $name]
  foreach child $::skew_children($name) {
    lappend found {*}[skew_descendants $child]
  }
  return $found
}

# Whether the box between two points meets a macro: a wire between them
# would have to go round it, far beyond the estimate
proc skew_across_macro {x y px py} {
  if {![info exists ::skew_macros]} {
    set ::skew_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::skew_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set x0 [expr {min($x, $px)}]
  set x1 [expr {max($x, $px)}]
  set y0 [expr {min($y, $py)}]
  set y1 [expr {max($y, $py)}]
  foreach box $::skew_macros {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Drive of a tree buffer, the number that ends its cell's name
proc skew_drive {inst} {
  if {[regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive] && $drive > 0} {
    return $drive
  }
  return 1
}

# The tree point from which a branch's input reaches the wanted arrival:
# a buffer of the same domain, outside the branch, within reach, with room
# for one more load, with no macro between, and whose net drives no sink
# without a target. The wire to the branch loads the point, so the point's
# own sinks and the branch come later by about the load delay per um over
# the point's drive: a point whose other sinks would shift by more than the
# point shift, or past the window, serves no branch.
proc skew_best_point {name wanted {reach ""}} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [skew_location $inst] x y
  return [skew_best_point_at $x $y [skew_domain $name] [skew_descendants $name] $::skew_parent($name) $wanted $reach]
}

# Errors of the target sinks under a tree cell but outside a branch (a
# dict of its cells), which a point above the branch keeps: those of the
# cell's own sinks, and the latest of each subtree beside the branch
proc skew_errors_outside {name inside} {
  if {[dict exists $inside $name]} {
    return {}
  }
  set errors {}
  foreach pin $::skew_sinks($name) {
    if {[dict exists $::skew_error $pin]} {
      lappend errors [dict get $::skew_error $pin]
    }
  }
  foreach child $::skew_children($name) {
    if {[dict exists $inside $child]} {
      continue
    }
    if {![info exists ::skew_above($child)]} {
      if {[llength $::skew_sub_errors($child)] > 0} {
        lappend errors [tcl::mathfunc::max {*}$::skew_sub_errors($child)]
      }
    } else {
      lappend errors {*}[skew_errors_outside $child $inside]
    }
  }
  return $errors
}

proc skew_best_point_at {x y domain below current wanted {reach ""}} {
  if {$reach eq ""} {
    set reach $::SKEW_REACH
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inside {}
  foreach name $below {
    dict set inside $name 1
  }
  array unset ::skew_above
  set up $current
  while {$up ne ""} {
    set ::skew_above($up) 1
    set up $::skew_parent($up)
  }
  set best ""
  set best_miss 1e9
  foreach candidate [array names ::skew_input] {
    if {[dict exists $inside $candidate] || $candidate eq $current || [dict exists $::skew_touched $candidate]} {
      continue
    }
    set point [$block findInst $candidate]
    if {![skew_is_buffer $point] || [skew_domain $candidate] ne $domain || [info exists ::skew_open($candidate)]} {
      continue
    }
    set net [skew_output_net $point]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::SKEW_MAX_LOADS} {
      continue
    }
    set targeted 1
    foreach pin $::skew_sinks($candidate) {
      if {![dict exists $::skew_error $pin]} {
        set targeted 0
      }
    }
    if {!$targeted} {
      continue
    }
    lassign [skew_location $point] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$distance > $reach || [skew_across_macro $x $y $px $py]} {
      continue
    }
    set load_delay [expr {$::SKEW_LOAD_DELAY * $distance / [skew_drive $point]}]
    if {$load_delay > $::SKEW_POINT_SHIFT} {
      continue
    }
    set others [skew_errors_outside $candidate $inside]
    if {[llength $others] > 0 && [tcl::mathfunc::max {*}$others] + $load_delay > $::SKEW_WINDOW} {
      continue
    }
    set out [get_pins "$candidate/[[[skew_driver_iterm $point] getMTerm] getName]"]
    set arrival [skew_arrival $out]
    if {$arrival eq ""} {
      continue
    }
    set predicted [expr {$arrival + $load_delay + $::SKEW_WIRE_DELAY * $distance}]
    set miss [expr {abs($predicted - $wanted)}]
    if {$miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  return [list $best $best_miss]
}

proc skew_driver_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Decide how to move a branch by shift ns: a list of operations, or {}
proc skew_plan_shift {name shift} {
  set pin [get_pins [skew_iterm_name $::skew_input($name)]]
  set now [skew_arrival $pin]
  if {$now eq ""} {
    return {}
  }
  set wanted [expr {$now + $shift}]
  lassign [skew_best_point $name $wanted] point miss
  # a branch that no near point serves may take a longer wire, where it
  # drives no more than a few loads
  if {($point eq "" || $miss >= $::SKEW_POINT_GAIN * abs($shift)) && $::SKEW_FAR_REACH > $::SKEW_REACH
      && [llength [skew_descendants $name]] <= $::SKEW_FAR_CELLS} {
    lassign [skew_best_point $name $wanted $::SKEW_FAR_REACH] point miss
  }
  if {$point ne "" && $miss < $::SKEW_POINT_GAIN * abs($shift)} {
    dict set ::skew_touched $point 1
    dict set ::skew_touched $::skew_parent($name) 1
    return [list [list move [skew_iterm_name $::skew_input($name)] $point [format %.4f $shift] [format %.4f $miss]]]
  }
  if {$shift > 0} {
    set count [expr {int(round($shift / $::SKEW_PAD_DELAY))}]
    if {$count > 0} {
      dict set ::skew_touched $::skew_parent($name) 1
      return [list [list pad [skew_iterm_name $::skew_input($name)] $count [format %.4f $shift] 0]]
    }
  }
  return {}
}

proc skew_visit {name} {
  # a branch whose driver changes load in this pass waits for the next
  if {[dict exists $::skew_touched $::skew_parent($name)]} {
    return
  }
  set errors $::skew_sub_errors($name)
  if {[llength $errors] == 0} {
    return
  }
  set low [tcl::mathfunc::min {*}$errors]
  set high [tcl::mathfunc::max {*}$errors]
  if {$low >= -$::SKEW_WINDOW && $high <= $::SKEW_WINDOW} {
    return
  }
  set leaf [expr {[llength $::skew_children($name)] == 0}]
  # A wide branch with no sink early past the window but some late past it
  # moves as a whole, since a point within its own domain, such as below
  # its clock gate, is no earlier than it: its latest sinks come into the
  # inner half of the window, and pads bring its early branches back in
  # the passes after.
  set late [expr {$low >= -$::SKEW_WINDOW && $high > $::SKEW_WINDOW}]
  if {!$::skew_sub_fixed($name) && $::skew_parent($name) ne "" && ($high - $low <= 2 * $::SKEW_WINDOW || $leaf || $late)} {
    # the least shift that brings a branch into the inner half of the
    # window, where it fits there, so that the hold margins left by the
    # tree move as little as they can; a wider branch is centred
    set half [expr {$::SKEW_WINDOW / 2.0}]
    if {$high - $low <= 2 * $half} {
      set shift [expr {$low < -$half ? -$half - $low : $half - $high}]
    } elseif {$late && !$leaf} {
      set shift [expr {$half - $high}]
    } else {
      set shift [expr {-($low + $high) / 2.0}]
    }
    set plan [skew_plan_shift $name $shift]
    if {[llength $plan] > 0} {
      lappend ::skew_plan {*}$plan
      return
    }
  }
  foreach child $::skew_children($name) {
    skew_visit $child
  }
}

# Time the sinks and decide the moves. targets is a dict of sink pin to
# target arrival; every other sink of the tree keeps its branch in place.
proc skew_decide {root_net targets report_file plan_file} {
  skew_walk $root_net
  set ::skew_error [dict create]
  set report [open $report_file w]
  puts $report "pin\ttarget\tarrival\terror"
  set out_of_window 0
  set arrivals {}
  dict for {pin target} $targets {
    set arrival [skew_arrival [get_pins $pin]]
    if {$arrival eq ""} {
      error "skew: $pin has no arrival"
    }
    set error [expr {$arrival - $target}]
    dict set ::skew_error $pin $error
    lappend arrivals $error
    if {abs($error) > $::SKEW_WINDOW} {
      incr out_of_window
    }
    puts $report [format "%s\t%.4f\t%.4f\t%+.4f" $pin $target $arrival $error]
  }
  close $report
  set ::skew_plan {}
  set ::skew_touched [dict create]
  foreach root $::skew_roots {
    skew_gather $root
    skew_visit $root
  }
  set stream [open $plan_file w]
  foreach step $::skew_plan {
    puts $stream [join $step \t]
  }
  close $stream
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "skew: %d sinks, errors from %+.3f to %+.3f ns, %d outside +-%.3f ns, %d branches to move" \
    [dict size $targets] $low $high $out_of_window $::SKEW_WINDOW [llength $::skew_plan]]
  return [llength $::skew_plan]
}

# Carry out a plan: returns the new cells, to be legalized, and the nets to
# route again
proc skew_apply {plan_file pass} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set nets {}
  set stream [open $plan_file]
  set steps [split [string trim [read $stream]] \n]
  close $stream
  set number 0
  foreach line $steps {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] kind pin_name arg shift miss
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "skew: $pin_name not found"
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    set old_net [$iterm getNet]
    dict set nets [$old_net getName] 1
    if {$kind eq "move"} {
      set point [$block findInst $arg]
      set new_net [skew_output_net $point]
      $iterm disconnect
      $iterm connect $new_net
      dict set nets [$new_net getName] 1
      # take away a chain that now drives nothing
      set driver ""
      foreach other [$old_net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      while {$driver ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0
             && [skew_is_buffer $driver]} {
        set input [lindex [signal_iterms $driver INPUT] 0]
        set up_net [$input getNet]
        dict unset nets [$old_net getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        dict set nets [$up_net getName] 1
        set old_net $up_net
        set driver ""
        foreach other [$old_net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
    } elseif {$kind eq "pad"} {
      lassign [skew_location $inst] x y
      set load $iterm
      for {set i 0} {$i < $arg} {incr i} {
        incr number
        set name skew_pad_${pass}_$number
        insert_buffer -buffer_cell $::SKEW_PAD_CELL -load_pins [get_pins [skew_iterm_name $load]] -buffer_name $name \
          -net_name skew_pad_net_${pass}_$number \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        # the tool may add a number to the name: take the new driver of the load
        set pad ""
        foreach other [[$load getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set pad [$other getInst]
          }
        }
        if {$pad eq "" || ![string match ${name}* [$pad getName]]} {
          error "skew: no new buffer ahead of [skew_iterm_name $load]"
        }
        lappend changed $pad
        foreach pad_iterm [$pad getITerms] {
          if {[$pad_iterm getNet] ne "NULL" && [[$pad_iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$pad_iterm getNet] getName] 1
          }
        }
        set load [lindex [signal_iterms $pad INPUT] 0]
      }
    } else {
      error "skew: unknown step $kind"
    }
  }
  return [list $changed [dict keys $nets]]
}

# Legalize the changed cells alone and route the changed nets again
proc skew_route {changed net_names report_prefix} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  # a level may fence or hold cells of its own first
  if {[info procs ::skew_before_placement] ne ""} {
    skew_before_placement
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  if {[info procs ::skew_after_placement] ne ""} {
    skew_after_placement
  }
  check_placed
  set cleared 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "routing: wires of $cleared changed nets taken up, [llength $net_names] nets to route"
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  foreach {layer adjustment} $::ROUTING_LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file [report_file ${report_prefix}_congestion.rpt]
  set route_args [list -output_drc [report_file ${report_prefix}_violations.rpt] \
    -droute_end_iter $::DETAILED_ROUTE_ITERATIONS \
    -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER]
  detailed_route {*}$route_args
  set antennas [check_antennas]
  if {$antennas > 0} {
    repair_antennas $::ANTENNA_CELL -ratio_margin $::SKEW_ANTENNA_MARGIN -diode_only
    global_connect
    if {[info procs ::skew_after_placement] ne ""} {
      skew_after_placement
    }
    check_placed
    detailed_route {*}$route_args
  }
  puts "routing: [detailed_route_num_drvs] router violations after the skew trim's detailed routing"
  set antennas [check_antennas -report_file [report_file ${report_prefix}_antennas.rpt]]
  puts "routing: $antennas antenna violations after the skew trim's detailed routing"
}

# Run the passes, each in a session of its own, from the stage's script.
# The pass script gets SKEW_PASS, SKEW_IN (the layout to open), SKEW_PLAN_IN
# (the changes to make, or none), SKEW_OUT (the prefix of what it writes)
# and SKEW_PLAN_OUT (the changes it decides), and writes its layout's figure
# of merit, lower being better, into SKEW_OUT.metric. Returns the prefix of
# the best pass and its layout.
proc skew_run_passes {pass_script input_db folder passes threads} {
  file mkdir $folder
  set current $input_db
  set plan ""
  set tool [info nameofexecutable]
  set best ""
  for {set pass 0} {$pass <= $passes} {incr pass} {
    set out [file join $folder pass_$pass]
    set ::env(SKEW_PASS) $pass
    set ::env(SKEW_IN) $current
    set ::env(SKEW_PLAN_IN) $plan
    set ::env(SKEW_OUT) $out
    set ::env(SKEW_PLAN_OUT) $out.plan
    set log $out.log
    if {[catch {exec $tool -threads $threads -no_splash -exit $pass_script > $log 2>@1} message]} {
      puts [exec tail -n 20 $log]
      error "skew: pass $pass failed ($message), log in $log"
    }
    foreach line [split [exec cat $log] \n] {
      if {[regexp {^(skew|routing|placement):|setup at|hold at} $line]} {
        puts "pass $pass: $line"
      }
    }
    if {$pass > 0} {
      set current $out.odb
    }
    set metric [string trim [exec cat $out.metric]]
    if {$best eq "" || $metric < [lindex $best 0]} {
      set best [list $metric $out $current]
    }
    set plan $out.plan
    if {[file size $plan] == 0} {
      break
    }
  }
  puts "skew: [file tail [lindex $best 1]] kept, figure of merit [lindex $best 0]"
  return [lrange $best 1 2]
}
