# Top link ECO, first step: the plane's south links over their budget, timed
# flat with the planes at the slow corner in the functional mode as the flat
# timing check times them, with the top's cells on each link's worst path

set log_tag eco
source [file join [file dirname [file normalize [info script]]] .. .. checks flat_design.tcl]

# budgets by port group: pattern, input and output budget, first match wins
set budgets [setting ECO_LINK_BUDGETS]
proc link_budget {name direction} {
  foreach {pattern input output} $::budgets {
    if {[string match $pattern $name] || [string match $pattern [lindex [split $name {[}] 0]]} {
      return [expr {$direction eq "input" ? $input : $output}]
    }
  }
  error "eco: no budget for the south port $name"
}
set guard [setting ECO_LINK_GUARD]
set patterns [setting ECO_SOUTH_PORTS]
set out_file [setting ECO_OUT]
read_flat_design

set period [get_property [get_clocks clk] period]
set uncertainty [setting ECO_SETUP_UNCERTAINTY]

# a cell of the top's own: its pins carry no hierarchy
proc top_cell {pin} {
  set parts [split [get_full_name $pin] /]
  return [expr {[llength $parts] == 2 && ![string match u_plane? [lindex $parts 0]]}]
}

set output [open $out_file.new w]
puts $output "plane\tdirection\tport\tlink\tneed\tcells"
set over 0
foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match $plane/* [get_full_name $pin]]} {
      set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no registers in $plane"
  }
  set mean [expr {$sum / $count}]
  foreach port [get_pins -of_objects [get_cells $plane]] {
    set name [lindex [split [get_full_name $port] /] end]
    set direction [get_property $port direction]
    set south 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set south 1
      }
    }
    if {!$south || $direction ni {input output}} {
      continue
    }
    # the link as the flat timing check measures it
    set link none
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $plane/$name]] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
        continue
      }
      set arrival [get_property $leaf arrival_max]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        continue
      }
      if {$direction eq "input"} {
        set value [expr {$arrival - $mean}]
      } else {
        set slack [get_property $leaf slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        set value [expr {$period + $mean - $uncertainty - ($arrival + $slack)}]
      }
      if {$link eq "none" || $value > $link} {
        set link $value
      }
    }
    set budget [link_budget $name $direction]
    if {$link eq "none" || $link <= $budget - $guard} {
      continue
    }
    # the top's cells on the worst path through the plane's pin
    set cells {}
    foreach path [find_timing_paths -through $port -path_delay max -group_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[top_cell $pin]} {
          set cell [lindex [split [get_full_name $pin] /] 0]
          if {$cell ni $cells} {
            lappend cells $cell
          }
        }
      }
    }
    puts $output [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $plane $direction $name $link \
      [expr {$link - $budget + $guard}] [join $cells " "]]
    incr over
  }
}
puts "eco: $over south links within $guard ns of their group's budget or over it"

# Setup paths under the flat margin, with the guard, that end in the top
# or pass the top's cells into a plane. A path into a plane is judged at the
# plane pin where it enters, which the top's own timing sees through the
# plane's view, and each pin is listed once, at its worst path.
set setup_target [setting ECO_SETUP_TARGET]
set setup_rows 0
set setup_seen [dict create]
proc setup_rows {direction} {
  global setup_target guard setup_seen setup_rows
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max [expr {$setup_target + $guard}]] {
    set name [get_full_name [get_property $path endpoint]]
    set cells {}
    set entry ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[top_cell $pin]} {
        set cell [lindex [split [get_full_name $pin] /] 0]
        if {$cell ni $cells} {
          lappend cells $cell
        }
      } elseif {$entry eq "" && [llength $cells] > 0 && [regexp {^u_plane[0-3]/} [get_full_name $pin]]} {
        set entry [get_full_name [get_nets -of_objects $pin]]
      }
    }
    if {[string match u_plane?/* $name]} {
      if {$entry eq "" || ![regexp {^u_plane[0-3]/[A-Za-z_]+(\[[0-9]+\])?$} $entry]} {
        continue
      }
      set name $entry
    }
    if {[llength $cells] == 0} {
      continue
    }
    # an endpoint keeps its worst path over the modes
    set slack [get_property $path slack]
    if {[dict exists $setup_seen $name] && [lindex [dict get $setup_seen $name] 0] <= $slack} {
      continue
    }
    if {![dict exists $setup_seen $name]} {
      incr setup_rows
    }
    dict set setup_seen $name [list $slack $cells $direction]
  }
}
setup_rows setup
puts "eco: $setup_rows setup endpoints and plane pins within $guard ns of the flat margin of $setup_target ns or under it"

# Plane pins whose slew the flat timing reads over the planes' views'
# limit, less a guard, with the top cell that drives them
set limit [setting ECO_PLANE_PIN_SLEW]
set slew_rows 0
foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
  foreach pin [get_pins -of_objects [get_cells $plane] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set driver ""
    foreach leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "output" && [top_cell $leaf]} {
        set driver [lindex [split [get_full_name $leaf] /] 0]
      }
    }
    puts $output [format "top\tslew\t%s\t%.4f\t%.4f\t%s" [get_full_name $pin] $slew $limit $driver]
    incr over
    incr slew_rows
  }
}
puts "eco: $slew_rows plane pins over their slew limit"

# The setup rows again in the modes with VDD_PL off, whose constraints add
# the closed clamps and stopped plane clocks to the functional mode's: the
# clamps hold the planes' outputs constant, which leaves other paths the
# latest (the sequencer's array_tag_q to blocked_q read +0.141 ns there,
# flat, on the layouts of 4d65ea4, and above the margin in the functional
# mode)
set off_rows $setup_rows
foreach sdc [setting ECO_OFF_SDC] {
  read_sdc $sdc
}
setup_rows setup_off
puts "eco: [expr {$setup_rows - $off_rows}] more setup endpoints within $guard ns of the flat margin with VDD_PL off"
dict for {name row} $setup_seen {
  lassign $row slack cells direction
  puts $output [format "top\t%s\t%s\t%.4f\t%.4f\t%s" $direction $name $slack \
    [expr {$setup_target + $guard - $slack}] [join $cells " "]]
  incr over
}

puts $output "finished\t$over"
close $output
file rename -force $out_file.new $out_file
