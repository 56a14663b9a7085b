# ECO placement of the new cells

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_place

open_checkpoint eco_edit
read_constraints_with_tree
set block [eco_block]
eco_load_touched

# Free the rows that fill held
remove_fillers

# Clock each new register from the nearest leaf of the tree with room
set leaf_limit $CTS_CLUSTER_SIZE
set new_cells [eco_cells]
set flops {}
foreach inst $new_cells {
  if {[eco_is_flop $inst]} {
    lappend flops $inst
  }
}

# Start each new cell at the centre of the placed pins it joins
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [eco_signal_iterms $inst INPUT] {
    lappend nets [$iterm getNet]
  }
  foreach iterm [eco_signal_iterms $inst OUTPUT] {
    lappend nets [$iterm getNet]
  }
  foreach net $nets {
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [eco_center $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 8} {incr round} {
  set placed 0
  foreach inst $new_cells {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      lassign $centre x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $inst setPlacementStatus PLACED
      incr placed
    }
  }
}
puts "eco: [llength $new_cells] new cells started beside their pins"

# Legalize the new cells alone
eco_legalize

# Hang each new register, where it landed, on the nearest clock leaf with room
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf* [$net getName]] && [llength [eco_loads $net]] < $leaf_limit} {
    lappend leaves $net
  }
}
foreach inst $flops {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[llength [eco_loads $net]] >= $leaf_limit} {
      continue
    }
    foreach sink [eco_loads $net] {
      lassign [eco_center [$sink getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  eco_touch $best
  puts [format "eco: %s clocked by %s, %.1f um from its nearest sink" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

eco_save_touched

save_checkpoint eco_place
stage_end
