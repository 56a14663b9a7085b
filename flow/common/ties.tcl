# Shared tie cells

# Join the loads of the one-load tie cells that repair_tie_fanout made into
# groups of at most max_loads within radius (um) of the group's first load,
# keep one tie a group at the loads' centre and remove the rest. Cells whose
# names match skip keep their own ties.
proc share_ties {radius max_loads {skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($radius * $dbu)}]
  set before 0
  set after 0

  # collect each tie's single load by master
  set loads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend sinks $iterm
      }
    }
    incr before
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set sink [lindex $sinks 0]
    set load [$sink getInst]
    # Leave each macro pin its own tie, because a shared tie net's edge at
    # the banks' BIST pins broke their slew limit of 0.38 ns.
    if {[[$load getMaster] isBlock]} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$load getName]]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set box [$load getBBox]
    dict lappend loads $master [list [$box xCenter] [$box yCenter] $inst $sink]
  }

  # group the loads of each master by buckets of the radius
  set removed 0
  dict for {master entries} $loads {
    set buckets {}
    set index 0
    foreach entry $entries {
      lassign $entry x y
      dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
      incr index
    }
    set taken [lrepeat [llength $entries] 0]
    set order {}
    set index 0
    foreach entry $entries {
      lappend order [list [lindex $entry 0] $index]
      incr index
    }
    foreach pair [lsort -integer -index 0 $order] {
      set seed [lindex $pair 1]
      if {[lindex $taken $seed]} {
        continue
      }
      lassign [lindex $entries $seed] seed_x seed_y keep_tie
      lset taken $seed 1
      set group [list $seed]
      set near {}
      set bucket_x [expr {$seed_x / $reach}]
      set bucket_y [expr {$seed_y / $reach}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach other [dict get $buckets $key] {
            if {[lindex $taken $other]} {
              continue
            }
            lassign [lindex $entries $other] x y
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance <= $reach} {
              lappend near [list $distance $other]
            }
          }
        }
      }
      foreach candidate [lsort -integer -index 0 $near] {
        if {[llength $group] >= $max_loads} {
          break
        }
        lappend group [lindex $candidate 1]
        lset taken [lindex $candidate 1] 1
      }

      # move the group's loads to the kept tie, and the tie to their centre
      set net [[lindex [lindex $entries $seed] 3] getNet]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign [lindex $entries $member] x y tie sink
        incr sum_x $x
        incr sum_y $y
        if {$member == $seed} {
          continue
        }
        set old_net [$sink getNet]
        set load [$sink getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $sink disconnect
        $sink connect $net
        $load setDoNotTouch $held
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
      }
      set count [llength $group]
      $keep_tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $keep_tie setPlacementStatus PLACED
      incr after
    }
  }
  puts [format "ties: %d tie cells, %d shared ties within %.1f um of up to %d loads, %d removed" \
    $before $after $radius $max_loads $removed]
  return $removed
}
