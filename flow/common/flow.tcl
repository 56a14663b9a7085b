# Shared layout procedures

set common_dir [file dirname [file normalize [info script]]]
source [file join $common_dir checks.tcl]
source [file join $common_dir scan.tcl]
source [file join $common_dir ties.tcl]
source [file join $common_dir spares.tcl]

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Options and steps of the layout tool beyond OpenROAD's, keyed by design
# and command or step
set ::tool_options {}
set ::tool_steps {}
if {[flow_env LAYOUT_TOOL_HOOKS ""] ne ""} {
  source $::env(LAYOUT_TOOL_HOOKS)
}

proc tool_options {command} {
  set key [list $::DESIGN_NAME $command]
  if {[dict exists $::tool_options $key]} {
    return [dict get $::tool_options $key]
  }
  return {}
}

proc tool_step {step} {
  set key [list $::DESIGN_NAME $step]
  if {[dict exists $::tool_steps $key]} {
    uplevel #0 [dict get $::tool_steps $key]
  }
}

proc stage_begin {stage} {
  set ::STAGE $stage
  set ::stage_start [clock milliseconds]
  file mkdir [file join $::BUILD_DIR reports]
  puts "== $::DESIGN_NAME $stage"
}

proc stage_end {} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set report [open [file join $::BUILD_DIR reports $::STAGE.time] w]
  puts $report [format "%s %.1f s" $::STAGE $seconds]
  close $report
  puts [format "== %s done in %.1f s" $::STAGE $seconds]
}

proc report_file {name} {
  return [file join $::BUILD_DIR reports $name]
}

# Libraries and views

proc read_technology {} {
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  foreach lef $::ADDITIONAL_LEFS {
    read_lef $lef
  }
}

proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::CORNERS
  }
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    foreach lib $::LIB_FILES($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_netlist {} {
  read_verilog $::NETLIST
  link_design $::DESIGN_NAME
}

proc open_checkpoint {stage {corners ""}} {
  read_libraries $corners
  read_db [file join $::BUILD_DIR $stage.odb]
}

proc save_checkpoint {stage} {
  write_db [file join $::BUILD_DIR $stage.odb]
  write_def [file join $::BUILD_DIR $stage.def]
  puts "saved $::BUILD_DIR/$stage.odb and $stage.def"
}

# Constraints

# Read the SDC with the object queries counting what they miss, because
# an unmatched query is only a warning and leaves its constraint out.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::SDC_FILE
  }
  if {![file readable $sdc]} {
    error "constraints $sdc not found"
  }
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::flow_unchecked_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_unchecked_$query ::$query
  }
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "unmatched constraint object: $query"
    }
    error "[llength $::unmatched_queries] constraint queries in $sdc match nothing"
  }
  puts "read $sdc"

  source $::SETRC_FILE
  if {[info exists ::CLOCK_WIRE_RC]} {
    lassign $::CLOCK_WIRE_RC ohms farads
    set_wire_rc -clock -resistance $ohms -capacitance $farads
  }
  restore_via_resistance
  scale_corner_capacitance
  set_dont_use $::DONT_USE_CELLS
  if {[info exists ::MAX_TRANSITION]} {
    set_max_transition $::MAX_TRANSITION [current_design]
  }
}

# Scale the layers' capacitance at each corner of CORNER_CAP_SCALE, as
# sign-off extracts its slow corner with 1.12 times the capacitance and its
# fast corner with 0.88 times. Estimated at 1.0, the flow read setup up to
# 0.33 ns better than sign-off and hold better too.
proc scale_corner_capacitance {} {
  if {![info exists ::CORNER_CAP_SCALE]} {
    return
  }
  set input [open $::SETRC_FILE]
  set lines [split [read $input] \n]
  close $input
  foreach {corner scale} $::CORNER_CAP_SCALE {
    if {![info exists ::loaded_corners] || $corner ni $::loaded_corners} {
      continue
    }
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner -fitted
      } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
        if {$kind eq "clock" && [info exists ::CLOCK_WIRE_RC]} {
          lassign $::CLOCK_WIRE_RC ohms farads
        }
        set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
      }
    }
  }
}

# Read an extracted SPEF for each corner, with the corner's capacitance
# unit of CORNER_CAP_SCALE in a copy beside it
proc read_corner_spef {spef {corners {}}} {
  if {[llength $corners] == 0} {
    set corners $::CORNERS
  }
  foreach corner $corners {
    set scale 1.0
    if {[info exists ::CORNER_CAP_SCALE] && [dict exists $::CORNER_CAP_SCALE $corner]} {
      set scale [dict get $::CORNER_CAP_SCALE $corner]
    }
    set copy [file rootname $spef]_$corner.spef
    exec sed "1,60s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    read_spef -corner $corner $copy
    file delete $copy
  }
}

# Give each via the resistance of the technology LEF again, because the
# platform's wire values cut it tenfold and the database keeps that for
# extraction too.
proc restore_via_resistance {} {
  set input [open $::TECH_LEF]
  set layer ""
  set cut 0
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
      set cut 0
    }
  }
  close $input
}

# Port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again behind it.
proc read_constraints_with_tree {{sdc ""}} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Reports

proc report_timing_summary {stage} {
  set setup [report_file ${stage}_setup.rpt]
  report_checks -path_delay max -corner $::SETUP_CORNER -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 3 > $setup
  report_checks -path_delay max -corner $::SETUP_CORNER -group_path_count 200 \
    -format end -digits 3 >> $setup
  if {[llength $::CORNERS] > 1} {
    report_checks -path_delay min -corner $::HOLD_CORNER -group_path_count 20 \
      -digits 3 > [report_file ${stage}_hold.rpt]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file ${stage}_limits.rpt]

  set wns [worst_slack -max -corner $::SETUP_CORNER]
  set tns [total_negative_slack -max -corner $::SETUP_CORNER]
  puts [format "%s setup at %s: WNS %.3f ns, TNS %.3f ns, worst slack %.3f ns" \
    $stage $::SETUP_CORNER [expr {min($wns, 0.0)}] $tns $wns]
  set report [open [report_file ${stage}_slack.rpt] w]
  puts $report [format "wns %.3f\ntns %.3f\nworst_slack %.3f" [expr {min($wns, 0.0)}] $tns $wns]
  if {[llength $::CORNERS] > 1} {
    set hold [worst_slack -min -corner $::HOLD_CORNER]
    set hold_tns [total_negative_slack -min -corner $::HOLD_CORNER]
    puts [format "%s hold at %s: worst slack %.3f ns, TNS %.3f ns" $stage $::HOLD_CORNER $hold $hold_tns]
    puts $report [format "hold_worst_slack %.3f\nhold_tns %.3f" $hold $hold_tns]
  }
  close $report
  return $wns
}

# Sum the global router's congestion report: gcells over the adjusted
# capacity and the tracks by which they exceed it.
proc report_congestion {file} {
  set gcells 0
  set tracks 0
  if {[file exists $file]} {
    set input [open $file]
    foreach line [split [read $input] \n] {
      if {[regexp {congestion:(-?[0-9]+)} $line -> excess]} {
        incr gcells
        incr tracks $excess
      }
    }
    close $input
  }
  puts "routing: $gcells gcells over the adjusted capacity by $tracks tracks in all"
  return $gcells
}

proc report_area_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set summary [format "%s: die %.2f x %.2f um, core %.2f x %.2f um, %d cells, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $stage [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $cells $cell_area $macro_area $utilization]
  puts $summary
  set report [open [report_file ${stage}_area.rpt] w]
  puts $report $summary
  close $report
  return $utilization
}
