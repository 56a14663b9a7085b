# Spare cells

# One group of spares: master and count. The drive-2 NAND and NOR and the
# drive-4 buffer are for new nets to the far side of a group's tile, where a
# drive-1 gate at the slow corner is 1.6 to 1.8 times as slow as its drive-2
# version (make spare-reach). A drive-2 NOR with one input left on its tie
# works as a drive-2 inverter.
set ::spare_group {
  sg13g2_sdfrbpq_1 4
  sg13g2_inv_1 4
  sg13g2_buf_2 3
  sg13g2_buf_4 1
  sg13g2_a22oi_1 2
  sg13g2_a221oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_nor2_1 2
  sg13g2_nor2_2 1
  sg13g2_or2_1 1
  sg13g2_nand2_1 1
  sg13g2_nand2_2 1
  sg13g2_mux2_1 1
}

# Inputs tied high; every other input is tied low
set ::spare_tie_high {RESET_B}

# Make count groups of spares on a grid of tiles over each region (boxes in
# um, the core if none), shared out by the cells placed in each. A group
# stands at its tile's centre or, where a macro or its halo stands there,
# at the nearest free row. Flops join clock_net as tree sinks; the rest are
# made FIXED and dont_touch once legalized, by fix_spares.
proc make_spares {count clock_net halo {regions {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tie_low [$db findMaster sg13g2_tielo]
  set tie_high [$db findMaster sg13g2_tiehi]
  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    error "spares: no clock net $clock_net"
  }

  # keep-outs: macros with their halo
  set blocked {}
  set halo_dbu [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
  }

  # share the groups out by the cells placed in each region
  if {[llength $regions] == 0} {
    set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  } else {
    set boxes [lmap region $regions {lmap value $region {expr {round($value * $dbu)}}}]
  }
  set weights [lrepeat [llength $boxes] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set index 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lset weights $index [expr {[lindex $weights $index] + 1}]
        break
      }
      incr index
    }
  }
  # Share the groups by cells, largest remainder first, then give every
  # region that holds cells a group at least, taken from the region with
  # the most, since a region left without one is served from a millimetre
  # away.
  set total [tcl::mathfunc::max 1 [expr [join $weights +]]]
  set shares {}
  set remainders {}
  set index 0
  foreach weight $weights {
    set exact [expr {double($count) * $weight / $total}]
    lappend shares [expr {int(floor($exact))}]
    lappend remainders [list $index [expr {$exact - floor($exact)}]]
    incr index
  }
  set left [expr {$count - [tcl::mathop::+ {*}$shares]}]
  foreach pair [lsort -real -decreasing -index 1 $remainders] {
    if {$left <= 0} {
      break
    }
    set index [lindex $pair 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
    incr left -1
  }
  set index 0
  foreach weight $weights {
    if {$weight > 0 && [lindex $shares $index] == 0} {
      set most [lsearch -exact $shares [tcl::mathfunc::max {*}$shares]]
      if {[lindex $shares $most] > 1} {
        lset shares $most [expr {[lindex $shares $most] - 1}]
        lset shares $index 1
      }
    }
    incr index
  }

  # spread each region's groups over rows of about square tiles
  set points {}
  foreach box $boxes share $shares {
    if {$share <= 0} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set rows [expr {max(1, round(sqrt(double($share) * $height / $width)))}]
    for {set row 0} {$row < $rows} {incr row} {
      set columns [expr {$share / $rows + ($row < $share % $rows ? 1 : 0)}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + round(($column + 0.5) * $width / $columns)}] \
          [expr {$y0 + round(($row + 0.5) * $height / $rows)}]]
      }
    }
  }

  set made 0
  set group 0
  foreach point $points {
    lassign $point x y
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        # step out of the keep-out to its nearest edge
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
          [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -real -index 0 [lmap move $moves {
          list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
        }]] 0]
        set x [expr {$x + [lindex $best 1]}]
        set y [expr {$y + [lindex $best 2]}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
      }
    }

    # make the group's cells side by side, ties on their inputs
    set offset 0
    dict for {master_name number} $::spare_group {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $number} {incr index} {
        set name [format "spare_%d_%s_%d" $group [string map {sg13g2_ ""} $master_name] $index]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock
            continue
          }
          set high [expr {[$mterm getName] in $::spare_tie_high}]
          set tie [odb::dbInst_create $block [expr {$high ? $tie_high : $tie_low}] ${name}_tie_[$mterm getName]]
          $tie setLocation [expr {$x + $offset}] $y
          $tie setPlacementStatus PLACED
          set net [odb::dbNet_create $block ${name}_[$mterm getName]]
          [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
          $iterm connect $net
        }
        incr made
      }
    }
    incr group
  }
  puts [format "spares: %d groups, %d spare cells, shared %s over %d regions" $group $made $shares [llength $boxes]]
  return $made
}

# Fix every legalized spare in place; combinational ones also dont_touch
proc fix_spares {} {
  set block [ord::get_db_block]
  set fixed 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {![string match *sdfrbpq* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr fixed
  }
  puts "spares: $fixed spare cells fixed"
}

# Hold the spare flops out of repair, which would otherwise size them, and
# free them again for the tree builder, which a dont_touch flop stops.
proc hold_spare_flops {hold} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_*sdfrbpq* [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
}
