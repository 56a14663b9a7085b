# Metal-only ECO on spare cells

set eco_dir [file dirname [file normalize [info script]]]
set ECO_LEVEL [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "nif_plane"}]
source [file join $eco_dir .. $ECO_LEVEL settings.tcl]

set ECO_PREFIX [flow_env ECO_PREFIX eco]
set ECO_START [flow_env ECO_START build/$ECO_LEVEL/final.odb]
set ECO_START_SPEF [flow_env ECO_START_SPEF build/$ECO_LEVEL/final.spef]
set ECO_PLAN [flow_env ECO_PLAN [file join $BUILD_DIR plan.tcl]]
# Skew limit on the pairs that a new register joins, less a margin,
# because the clock tree is frozen and a bad pick cannot be mended
set ECO_PAIR_LIMIT [flow_env ECO_PAIR_LIMIT 0.22]
set ECO_PAIR_MARGIN [flow_env ECO_PAIR_MARGIN 0.05]

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_report {name} {
  return [file join $::BUILD_DIR reports $name]
}

# The level's own constraints, with the tree built
proc eco_constraints {} {
  read_constraints_with_tree
  if {[info exists ::FUNC_SDC_FILE]} {
    read_constraints $::FUNC_SDC_FILE
  }
}

proc eco_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_um {dbu} {
  return [expr {double($dbu) / [[eco_block] getDbUnitsPerMicron]}]
}

# Spare cells of one kind that the ECO has not used
proc eco_free_spares {master} {
  set free {}
  foreach inst [[eco_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master &&
        ![dict exists $::eco_used [$inst getName]]} {
      lappend free $inst
    }
  }
  return $free
}

# Spares that the ECO uses, kept across steps by a DEF property
proc eco_mark {inst id} {
  if {[odb::dbStringProperty_find $inst eco_use] eq "NULL"} {
    odb::dbStringProperty_create $inst eco_use $id
  }
}

proc eco_marked {} {
  set marked {}
  foreach inst [[eco_block] getInsts] {
    set property [odb::dbStringProperty_find $inst eco_use]
    if {$property ne "NULL"} {
      dict set marked [$inst getName] [$property getValue]
    }
  }
  return $marked
}

# Nets whose pins the ECO changed, kept across the steps in a file
proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_save_touched {} {
  set output [open [eco_report eco_nets.txt] w]
  foreach name [lsort [dict keys $::eco_touched]] {
    puts $output $name
  }
  close $output
}

proc eco_load_touched {} {
  set ::eco_touched {}
  set input [open [eco_report eco_nets.txt]]
  foreach name [split [read $input] \n] {
    if {$name ne ""} {
      dict set ::eco_touched $name 1
    }
  }
  close $input
}

# Clock arrivals at one corner, written by arrivals.tcl
proc eco_read_arrivals {corner} {
  set arrivals {}
  set input [open [eco_report arrivals_$corner.tsv]]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line \t] inst clock early late
    dict set arrivals $inst [list $clock $early $late]
  }
  close $input
  return $arrivals
}

# Every cell's place, master and orientation, to show that none changed
proc eco_cell_places {} {
  set places {}
  foreach inst [[eco_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
