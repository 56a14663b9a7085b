# Reach of the spare groups

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_reach: $name is not set"
  }
  return $::env($name)
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

set odb [setting SPARE_REACH_ODB]
set report_path [setting SPARE_REACH_REPORT]
if {![file exists $odb]} {
  error "spare_reach: no database $odb"
}
# Refuse a report beside the database, because only the flow writes into
# the layout folders.
if {[file normalize [file dirname $report_path]] eq [file normalize [file dirname $odb]]} {
  error "spare_reach: the report $report_path must not go into the layout folder"
}

# load the slow corner
foreach lib [setting SPARE_REACH_LIBS] {
  read_liberty $lib
}
read_db $odb
source [setting SPARE_REACH_SETRC]
# Price the scratch wires as the router lays a two-pin net, across on Metal3
# and along on Metal2, from the layer values of setRC.tcl instead of its
# blended signal wire.
set_wire_rc -signal -layers {Metal3 Metal2}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
puts "spare_reach: $level from $odb"

# find the groups
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_tie_* $name] || ![regexp {^spare_(\d+)_(.+)_(\d+)$} $name -> group kind index]} {
    continue
  }
  if {[[$inst getMaster] getName] ne "sg13g2_$kind"} {
    error "spare_reach: $name is a [[$inst getMaster] getName], not sg13g2_$kind"
  }
  dict lappend groups $group $inst
}
if {[dict size $groups] == 0} {
  error "spare_reach: no spare group (spare_<group>_<cell>_<index>) in $odb"
}
set group_names [lsort -integer [dict keys $groups]]
set sizes [lsort -unique [lmap group $group_names {llength [dict get $groups $group]}]]
puts "spare_reach: [llength $group_names] groups of [join $sizes { or }] spare cells"

# take each group's center from its bounding box
set centers [dict create]
foreach group $group_names {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set centers $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Serve every logic cell from its nearest group. Ties, fill, decaps and
# antenna diodes have no signal input to drive and are left out.
set logic_masters [dict create]
set served [dict create]
set farthest [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced] || [$master getType] ne "CORE"} {
    continue
  }
  if {![dict exists $logic_masters $master_name]} {
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs [$mterm getName]
      }
    }
    dict set logic_masters $master_name $inputs
  }
  if {[llength [dict get $logic_masters $master_name]] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set nearest_distance Inf
  foreach group $group_names {
    lassign [dict get $centers $group] center_x center_y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  dict incr served $nearest
  if {![dict exists $farthest $nearest] || $nearest_distance > [lindex [dict get $farthest $nearest] 1]} {
    dict set farthest $nearest [list $inst $nearest_distance]
  }
}
# set idle groups apart
set serving {}
foreach group $group_names {
  if {[dict exists $farthest $group]} {
    lappend serving $group
  } else {
    dict set served $group 0
    puts "spare_reach: group $group serves no logic cell"
  }
}
puts "spare_reach: [tcl::mathop::+ {*}[dict values $served]] logic cells served"

# Take the median slew at the logic's data inputs as the slew that an ECO
# net brings to a spare's input. The spares' own inputs are tied, and a
# scratch cell's open input has no slew to read.
estimate_parasitics -placement
set slews {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > 0} {
    lappend slews $slew
  }
}
set input_slew [median $slews]
puts [format "spare_reach: input slew %.3f ns, the median of %d logic inputs" $input_slew [llength $slews]]

# Drive a scratch net from a copy of each measured spare, stacked on the
# spare itself, to a copy of the group's farthest cell stacked on that cell.
# The layout itself is left as it is and never saved. A kind that the
# database does not hold yet is stacked on the group's spare of the same
# function at another drive, so that both drives see the same wire.
set kinds {nand2_1 nand2_2 nor2_1 nor2_2 buf_2 buf_4}
set scratch {}
set probes [dict create]
foreach group $serving {
  set spares [dict get $groups $group]
  set far_inst [lindex [dict get $farthest $group] 0]
  set far_master [$far_inst getMaster]
  set far_pin [lindex [dict get $logic_masters [$far_master getName]] 0]
  foreach kind $kinds {
    set site ""
    foreach inst $spares {
      if {[$inst getName] eq "spare_${group}_${kind}_0"} {
        set site $inst
        break
      }
    }
    if {$site eq ""} {
      set family [regsub {_\d+$} $kind ""]
      foreach inst $spares {
        if {[regexp "^spare_${group}_${family}_\\d+_0\$" [$inst getName]]} {
          set site $inst
          break
        }
      }
    }
    if {$site eq ""} {
      continue
    }

    set master [$db findMaster sg13g2_$kind]
    set driver [odb::dbInst_create $block $master reach_${group}_${kind}_driver]
    $driver setOrient [$site getOrient]
    $driver setLocation {*}[$site getLocation]
    $driver setPlacementStatus PLACED
    set load [odb::dbInst_create $block $far_master reach_${group}_${kind}_load]
    $load setOrient [$far_inst getOrient]
    $load setLocation {*}[$far_inst getLocation]
    $load setPlacementStatus PLACED
    set net [odb::dbNet_create $block reach_${group}_${kind}]
    set output ""
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output [$mterm getName]
      } elseif {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    [$driver findITerm $output] connect $net
    [$load findITerm $far_pin] connect $net
    lappend scratch $driver $load $net

    # measure the span from the driver's pin to the load's
    set from_box [[$driver findITerm $output] getBBox]
    set to_box [[$load findITerm $far_pin] getBBox]
    set span [expr {(abs([$from_box xCenter] - [$to_box xCenter]) + \
      abs([$from_box yCenter] - [$to_box yCenter])) / double($dbu)}]
    dict set probes $group $kind \
      [list [$driver getName] $output $inputs [$load getName]/$far_pin [$site getName] $span]
  }
}

# time each scratch net
estimate_parasitics -placement
set results [dict create]
dict for {group measures} $probes {
  dict for {kind probe} $measures {
    lassign $probe driver output inputs load_pin site span
    set worst_delay 0.0
    set worst_slew 0.0
    foreach input $inputs {
      with_output_to_variable text {
        report_dcalc -from $driver/$input -to $driver/$output -max -digits 5 -from_slew $input_slew
      }
      set edge ""
      foreach line [split $text \n] {
        if {[regexp {^\S+ [\^v] -> \S+ ([\^v])$} [string trim $line] -> edge]} {
          set delay ""
        } elseif {$edge ne "" && [regexp {^Delay = ([-0-9.e]+)} $line -> value]} {
          set delay $value
        } elseif {$edge ne "" && $delay ne "" && [regexp {^Slew = ([-0-9.e]+)} $line -> slew]} {
          set direction [expr {$edge eq "^" ? "rise" : "fall"}]
          set wire_edge [get_timing_edges -from $driver/$output -to $load_pin]
          set wire_delay [get_property $wire_edge delay_max_$direction]
          # add the wire's own slew growth, read at the graph's driver slew
          set growth [expr {[get_property [get_pins $load_pin] slew_max_$direction] - \
            [get_property [get_pins $driver/$output] slew_max_$direction]}]
          set worst_delay [expr {max($worst_delay, $delay + $wire_delay)}]
          set worst_slew [expr {max($worst_slew, $slew + $growth)}]
          set edge ""
        }
      }
    }
    if {$worst_delay == 0.0} {
      error "spare_reach: no delay read for $kind of group $group"
    }
    dict set results $group $kind [list $worst_delay $worst_slew $site $span]
  }
}
puts "spare_reach: [expr {[llength $scratch] / 3}] scratch nets timed"

# take the scratch cells and nets out again
foreach {driver load net} $scratch {
  odb::dbInst_destroy $driver
  odb::dbInst_destroy $load
  odb::dbNet_destroy $net
}

# write the summary
set distances [lmap group $serving {expr {[lindex [dict get $farthest $group] 1] / $dbu}}]
set largest_group [lindex $serving [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Spare reach of $level at the slow corner"
puts $report ""
puts $report "Database    $odb"
puts $report "Groups      [llength $group_names] of [join $sizes { or }] spare cells"
puts $report "Served      [tcl::mathop::+ {*}[dict values $served]] logic cells, each by its nearest group"
puts $report [format "Input slew  %.3f ns, the median at the logic's data inputs" $input_slew]
puts $report "Wires       Metal3 across and Metal2 along (setRC.tcl), estimated from placement"
puts $report ""
puts $report [format "%-22s %8s %8s" "" median largest]
puts $report [format "%-22s %8.1f %8.1f" "farthest cell (um)" [median $distances] [tcl::mathfunc::max {*}$distances]]
foreach kind $kinds {
  set delays {}
  foreach group $serving {
    if {[dict exists $results $group $kind]} {
      lappend delays [lindex [dict get $results $group $kind] 0]
    }
  }
  if {[llength $delays] == 0} {
    continue
  }
  set at_largest -
  if {[dict exists $results $largest_group $kind]} {
    set at_largest [format %.3f [lindex [dict get $results $largest_group $kind] 0]]
  }
  puts $report [format "%-22s %8.3f %8s" "$kind delay (ns)" [median $delays] $at_largest]
}

# list the groups
puts $report ""
puts $report [format "%-5s %-15s %6s %9s  %s" group "center (um)" cells "far (um)" "farthest cell"]
foreach group $group_names {
  lassign [dict get $centers $group] center_x center_y
  set center [format "%.1f %.1f" [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
  if {[dict exists $farthest $group]} {
    lassign [dict get $farthest $group] far_inst distance
    puts $report [format "%-5s %-15s %6d %9.1f  %s" $group $center [dict get $served $group] \
      [expr {$distance / $dbu}] [$far_inst getName]]
  } else {
    puts $report [format "%-5s %-15s %6d %9s  %s" $group $center 0 - -]
  }
}

# list the nets
puts $report ""
puts $report [format "%-5s %-8s %-22s %9s %9s %9s" group kind "driver site" "span (um)" "delay (ns)" "slew (ns)"]
foreach group $serving {
  foreach kind $kinds {
    if {![dict exists $results $group $kind]} {
      continue
    }
    lassign [dict get $results $group $kind] delay slew site span
    puts $report [format "%-5s %-8s %-22s %9.1f %9.3f %9.3f" $group $kind $site $span $delay $slew]
  }
}
puts $report ""
puts $report "The delay is the worst of the driver and its wire over the driver's inputs and"
puts $report "edges, and the slew is read at the far cell's input. A kind that the database"
puts $report "lacks is measured on the site of the spare of its own function."
close $report
puts "spare_reach: report in $report_path"
