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

# Hang each new register, where it landed, on the clock leaf whose driver
# is nearest, with room under the tree's cluster size. A leaf takes at most
# ECO_LEAF_SINKS new registers, so that the new loads do not pile up on one
# leaf and delay its registers.
set leaf_new_limit [flow_env ECO_LEAF_SINKS 2]
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf* [$net getName]] && [llength [eco_loads $net]] < $leaf_limit} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend leaves [list $net [eco_center [$iterm getInst]]]
      }
    }
  }
}
set added_sinks {}
foreach inst $flops {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[llength [eco_loads $net]] >= $leaf_limit ||
        ([dict exists $added_sinks [$net getName]] && [dict get $added_sinks [$net getName]] >= $leaf_new_limit)} {
      continue
    }
    lassign $driver driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  eco_touch $best
  dict incr added_sinks [$best getName]
  puts [format "eco: %s clocked by %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

eco_save_touched

save_checkpoint eco_place
stage_end
