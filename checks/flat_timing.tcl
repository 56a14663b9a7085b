# Flat timing of one mode and corner

set log_tag flat
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set out_dir [setting CHECK_OUT]
file mkdir $out_dir
puts "flat: $mode at $corner into $out_dir"

read_flat_design

# whole-design reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 3 > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 3 > [file join $out_dir hold.rpt]

proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

set summary [open [file join $out_dir summary.tsv] w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "setup_wns\t[finite [expr {min(0.0, [worst_slack -max])}]]"
puts $summary "setup_worst\t[finite [worst_slack -max]]"
puts $summary "setup_tns\t[finite [total_negative_slack -max]]"
puts $summary "hold_worst\t[finite [worst_slack -min]]"
puts $summary "hold_tns\t[finite [total_negative_slack -min]]"

# Registers by name pattern, as their clock or data pins
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst slack of the paths between two sets of registers, or none
proc worst_between {from to side} {
  set worst none
  foreach path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [finite $worst]
}

# The pointer bundles leave registers in each plane and are registered
# again in the sequencer, which then runs the hazard check into its issue
# register in one cycle.
set pointers [registers_named {^u_plane[0-3]/.*ptr_[a-z_]+(\[[0-9]+\])?\$}]
set bundle [registers_named {^u_sequencer\.(drain_active|drain_tag|drain_col|array_busy|array_tag|done_valid|done_tag)_q}]
set head [registers_named {^u_cmd_queue\.head(_valid)?_q}]
set issue [registers_named {^u_sequencer\.cmd_[a-z]+_q}]
puts "flat: [llength $pointers] plane pointer registers, [llength $bundle] sequencer pointer registers,\
  [llength $head] head registers, [llength $issue] issue registers"
if {[llength $pointers] == 0 || [llength $bundle] == 0 || [llength $head] == 0 || [llength $issue] == 0} {
  error "flat: the registers of the hazard-check path were not found"
}

set hazard [file join $out_dir hazard.rpt]
set report [open $hazard w]
close $report
foreach {stage from to} [list link $pointers $bundle hazard [concat $bundle $head] $issue direct $pointers $issue] {
  foreach side {max min} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    puts $summary "${stage}_${name}\t[worst_between $from $to $side]"
    set report [open $hazard a]
    puts $report "== $stage $name"
    close $report
    report_checks -from $from -to $to -path_delay $side -group_path_count 3 -digits 3 >> $hazard
  }
}

# South links of each plane, as delays from the mean clock arrival at the
# plane's registers, to hold against the plane's port budgets. An input's
# delay is its arrival at the plane's input buffer; an output's is what
# the top's path takes beyond the plane's output buffer, setup included.
set period [get_property [get_clocks clk] period]
set clock_uncertainty [setting CHECK_SETUP_UNCERTAINTY]
set south_ports [setting CHECK_SOUTH_PORTS]
set links [open [file join $out_dir links.tsv] w]
puts $links "plane\tdirection\tworst\tport\tdelay"
# every port's link, for the budgets by port group
set port_links [open [file join $out_dir link_ports.tsv] w]
puts $port_links "plane\tdirection\tport\tlink"
foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
  set sum 0.0
  set count 0
  set found 0
  foreach pin [all_registers -clock_pins] {
    if {[string match $plane/* [get_full_name $pin]]} {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      incr found
      # A stopped plane clock gives no finite arrival: such a plane has no link
      if {[finite $late] eq "none" || [finite $early] eq "none"} {
        continue
      }
      set sum [expr {$sum + ($late + $early) / 2.0}]
      incr count
    }
  }
  if {$found == 0} {
    error "flat: no registers in $plane"
  }
  if {$count == 0} {
    puts "flat: the registers of $plane have no clock arrival in mode $mode, so its links are not timed"
    foreach direction {input output} {
      puts $links "$plane\t$direction\tnone\t\tnone"
    }
    continue
  }
  set mean [expr {$sum / $count}]
  foreach direction {input output} {
    set worst none
    set worst_port ""
    foreach pattern $south_ports {
      foreach port [get_pins -of_objects [get_cells $plane] -filter "direction == $direction"] {
        set name [lindex [split [get_full_name $port] /] end]
        if {![string match $pattern $name]} {
          continue
        }
        set net [get_nets -quiet $plane/$name]
        set delay none
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[get_property $leaf is_hierarchical]} {
            continue
          }
          if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
            set arrival [get_property $leaf arrival_max]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
              set value [expr {$arrival - $mean}]
              if {$delay eq "none" || $value > $delay} {
                set delay $value
              }
            }
          }
          if {$direction eq "output" && [get_property $leaf direction] eq "output"} {
            set arrival [get_property $leaf arrival_max]
            set slack [get_property $leaf slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
              set value [expr {$period + $mean - $clock_uncertainty - ($arrival + $slack)}]
              if {$delay eq "none" || $value > $delay} {
                set delay $value
              }
            }
          }
        }
        if {$delay ne "none"} {
          puts $port_links "$plane\t$direction\t$name\t[finite $delay]"
        }
        if {$delay ne "none" && ($worst eq "none" || $delay > $worst)} {
          set worst $delay
          set worst_port $name
        }
      }
    }
    puts $links "$plane\t$direction\t[finite $worst]\t$worst_port\t[format %.4f $mean]"
  }
}
close $links
close $port_links

# The reader takes a summary without this line as a session that failed
puts $summary "finished\tyes"
close $summary
puts "flat: wrote [file join $out_dir summary.tsv]"
