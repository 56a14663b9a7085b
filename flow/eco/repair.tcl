# ECO timing repair on the new logic

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_repair

open_checkpoint eco_scan
read_constraints_with_tree
set block [eco_block]
eco_load_touched

# Hold every start cell and every net that the ECO left alone, so that
# repair sizes and buffers the new logic only
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
    set_dont_touch [get_cells -quiet [string map {\\ {}} [$inst getName]]]
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $::eco_touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    set new_pin 0
    foreach iterm [$net getITerms] {
      if {[odb::dbBoolProperty_find [$iterm getInst] eco_added] ne "NULL"} {
        set new_pin 1
        break
      }
    }
    if {!$new_pin} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
}
puts "eco: $held_nets nets held"

# Repair on placement estimates. The new logic aims 0.9 ns past zero, more
# than the flow's margin, because the plane signed off at +0.613 ns and the
# ECO's paths must stay clear of that however the routes come out.
set eco_setup_margin [flow_env ECO_SETUP_MARGIN 0.9]
estimate_parasitics -placement
report_timing_summary eco_repair_before
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin 0.0

# Mark what repair added as the ECO's own
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    eco_mark $inst
    incr added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
}
puts "eco: repair added $added cells"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
unset_dont_touch [get_cells *]
eco_legalize
estimate_parasitics -placement
report_timing_summary eco_repair
eco_save_touched

save_checkpoint eco_repair
stage_end
