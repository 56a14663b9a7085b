# ECO procedures shared by the steps

source [file join [file dirname [file normalize [info script]]] .. nif_plane settings.tcl]

set ECO_PREFIX [flow_env ECO_PREFIX eco2]
set ECO_PLAN [flow_env ECO_PLAN [file join $BUILD_DIR plan.tcl]]
set ECO_START [flow_env ECO_START build/nif_plane/final.odb]

proc eco_report {name} {
  return [file join $::BUILD_DIR reports $name]
}

proc eco_block {} {
  return [ord::get_db_block]
}

# Mark and find the cells that the ECO added
proc eco_mark {inst} {
  if {[odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
    odb::dbBoolProperty_create $inst eco_added 1
  }
}

proc eco_cells {} {
  set cells {}
  foreach inst [[eco_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc eco_is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc eco_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $::ANTENNA_CELL} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins the ECO changed, kept across the steps in a file
proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_load_touched {} {
  set ::eco_touched {}
  set path [eco_report eco_nets.txt]
  if {[file exists $path]} {
    set input [open $path]
    foreach name [split [read $input] \n] {
      if {$name ne ""} {
        dict set ::eco_touched $name 1
      }
    }
    close $input
  }
}

proc eco_save_touched {} {
  set output [open [eco_report eco_nets.txt] w]
  foreach name [lsort [dict keys $::eco_touched]] {
    if {[[eco_block] findNet $name] ne "NULL"} {
      puts $output $name
    }
  }
  close $output
}

# Cell positions, to show that no start cell moved
proc eco_positions {} {
  set positions {}
  foreach inst [[eco_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
      dict set positions [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
  return $positions
}

proc eco_check_unmoved {before} {
  set moved 0
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      incr moved
      if {$moved <= 10} {
        puts "eco: start cell $name moved"
      }
    }
  }
  if {$moved > 0} {
    error "$moved start cells moved"
  }
  puts "eco: no start cell moved"
}

# Legalize the ECO's cells alone: every other cell is held in place
proc eco_legalize {} {
  set held {}
  foreach inst [[eco_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_added] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set before [eco_positions]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  eco_check_unmoved $before
}
