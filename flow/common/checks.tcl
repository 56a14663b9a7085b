# Layout stage checks

# Stop on unconstrained endpoints, unclocked registers, loops and
# generated clocks without a master.
proc check_constraints {} {
  with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  if {[string trim $found] ne ""} {
    puts $found
    error "the constraints leave paths untimed"
  }
  puts "constraints: every endpoint is timed"
}

proc macro_instances {} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set macros {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend macros [lindex $entry 1]
  }
  return $macros
}

# Stop on a macro that is not fixed, leaves the core, is off the
# manufacturing grid or overlaps another.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin that is on no net or on a net of the other kind,
# then have each grid net checked for opens.
proc check_supplies {nets {floorplanning 0}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] supply pins are unconnected"
  }
  foreach net $nets {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin is connected and [join $nets {, }] pass the grid check"
}

# Stop on unplaced cells and on faults of the legalizer's check.
proc check_placed {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "$unplaced instances are unplaced"
  }
  check_placement -verbose
  puts "placement: every instance is placed and legal"
}
