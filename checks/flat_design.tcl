# Both levels linked flat

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$::log_tag: $name is not set"
  }
  return $::env($name)
}

# Capacitance of each corner against the extraction, as sign-off extracts
# it (the C_UNIT of its SPEF)
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# A copy of a SPEF with the corner's capacitance unit, in CHECK_SPEF_DIR
proc corner_spef {path} {
  set corner [setting CHECK_CORNER]
  if {![dict exists $::corner_cap_scale $corner]} {
    error "$::log_tag: no capacitance scale for the corner $corner"
  }
  set scale [dict get $::corner_cap_scale $corner]
  set folder [file join [setting CHECK_SPEF_DIR] $corner]
  file mkdir $folder
  set copy [file join $folder [string map {/ _} [string trimleft $path ./]]]
  exec sed "1,60s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $path > $copy
  set head [open $copy]
  set text [read $head 4000]
  close $head
  if {![regexp "\\*C_UNIT $scale PF" $text]} {
    error "$::log_tag: $path has no C_UNIT of 1 PF to scale"
  }
  return $copy
}

# Read both levels with their parasitics and the mode's constraints, and
# return the plane instances. The caller sets log_tag, which starts every
# message and error.
proc read_flat_design {} {
  set log_tag $::log_tag

  # libraries of this corner only
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }

  # both levels' netlists, linked at the top
  read_verilog [setting CHECK_PLANE_NETLIST]
  read_verilog [setting CHECK_TOP_NETLIST]
  link_design nif_top

  # parasitics: each plane instance, then the top's own nets
  set planes {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "nif_plane"} {
      lappend planes [get_full_name $inst]
    }
  }
  set planes [lsort $planes]
  if {$planes ne {u_plane0 u_plane1 u_plane2 u_plane3}} {
    error "$log_tag: expected u_plane0 to u_plane3, found $planes"
  }
  set plane_spef [corner_spef [setting CHECK_PLANE_SPEF]]
  foreach plane $planes {
    puts "$log_tag: parasitics of $plane"
    read_spef -path $plane $plane_spef
  }
  puts "$log_tag: parasitics of the top"
  read_spef [corner_spef [setting CHECK_TOP_SPEF]]

  # Stop on a net without parasitics, since a wrong -path or a stale SPEF
  # leaves nets unannotated without an error. An output that drives nothing
  # (the spare cells', and a tree buffer that a moved clock pin left) has no
  # wire to annotate.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "$log_tag: the annotation report was not understood"
  }
  set open_outputs 0
  set listed 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
      continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "output"} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      incr open_outputs
    } elseif {$listed < 10} {
      puts "$log_tag: no parasitics at $name"
      incr listed
    }
  }
  set unannotated [expr {$unannotated - $open_outputs}]
  puts "$log_tag: $open_outputs outputs that drive nothing, $unannotated other drivers without parasitics"
  set partly 0
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partly
  # Parasitics estimated from a placement leave out nets whose pins stand
  # together (a tie cell beside its pin); those are counted and read as
  # having no wire.
  if {[info exists ::env(CHECK_ESTIMATED)] && $::env(CHECK_ESTIMATED) eq "1"} {
    puts "$log_tag: estimated parasitics: $unannotated drivers without any are read as having no wire"
  } elseif {$unannotated > 0 || $partly > 0} {
    error "$log_tag: $unannotated drivers have no parasitics and $partly have some missing"
  }

  # Read the mode's constraints behind the tree, counting object queries
  # that match nothing, because read_sdc only warns about them.
  set ::clock_tree_built 1
  set ::missed_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flat_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::flat_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::missed_queries "QUERY $args"
      }
      return $found
    }]
  }
  foreach sdc [setting CHECK_SDC] {
    puts "$log_tag: constraints $sdc"
    if {[catch {uplevel #0 [list read_sdc $sdc]} message]} {
      error "$log_tag: $sdc: $message"
    }
  }
  foreach query $queries {
    rename ::$query {}
    rename ::flat_$query ::$query
  }
  if {[llength $::missed_queries] > 0} {
    puts [join $::missed_queries \n]
    error "$log_tag: [llength $::missed_queries] constraint queries match nothing"
  }
  set_propagated_clock [all_clocks]
  return $planes
}
