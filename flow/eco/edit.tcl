# ECO edit on the spare cells

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_edit

read_libraries
read_db $ECO_START
source $ECO_PLAN
set block [eco_block]
set ::eco_used {}
set ::eco_touched {}
set ::eco_picked {}
set places_before [eco_cell_places]
set arrivals(slow) [eco_read_arrivals slow]
set arrivals(fast) [eco_read_arrivals fast]

# Place of a plan source: the cell that drives the net, or the spare picked
proc source_place {source} {
  lassign $source kind name
  if {$kind eq "net"} {
    set net [eco_net [dict get $::eco_nets $name]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [eco_center [$iterm getInst]]
      }
    }
    error "eco: net [$net getName] has no driving cell"
  }
  if {![dict exists $::eco_picked $name]} {
    return {}
  }
  return [eco_center [dict get $::eco_picked $name]]
}

proc centroid {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set count [llength $places]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {inst place} {
  lassign [eco_center $inst] x y
  return [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
}

# Worst skew of a spare register against the registers it joins on its
# own clock, at one corner
proc worst_skew {candidate joined corner} {
  set arrivals $::arrivals($corner)
  set name [$candidate getName]
  if {![dict exists $arrivals $name]} {
    return {}
  }
  lassign [dict get $arrivals $name] clock early late
  set worst 0.0
  set others {}
  foreach item $joined {
    if {[string match "register *" $item]} {
      set item [lindex $item 1]
      if {![dict exists $::eco_picked $item]} {
        continue
      }
      set item [[dict get $::eco_picked $item] getName]
    }
    if {![dict exists $arrivals $item]} {
      continue
    }
    lassign [dict get $arrivals $item] other_clock other_early other_late
    if {$other_clock ne $clock} {
      lappend others $item
      continue
    }
    set worst [expr {max($worst, abs($late - $other_late))}]
  }
  return [list $worst $others]
}

# Pick each spare register by its clock arrival against every register it
# joins, at both corners, and only then by distance to them
set bound [expr {$ECO_PAIR_LIMIT - $ECO_PAIR_MARGIN}]
foreach entry $eco_registers {
  lassign $entry id pins joined
  set places {}
  foreach item $joined {
    if {![string match "register *" $item]} {
      lappend places [eco_center [eco_inst $item]]
    }
  }
  set target [centroid $places]
  set best {}
  set closest {}
  foreach candidate [eco_free_spares sg13g2_sdfrbpq_1] {
    set slow [worst_skew $candidate $joined slow]
    set fast [worst_skew $candidate $joined fast]
    if {$slow eq {} || $fast eq {}} {
      continue
    }
    set skew [expr {max([lindex $slow 0], [lindex $fast 0])}]
    set far [distance $candidate $target]
    if {$closest eq {} || $skew < [lindex $closest 1]} {
      set closest [list $candidate $skew]
    }
    if {$skew <= $bound && ($best eq {} || $far < [lindex $best 1])} {
      set best [list $candidate $far $slow $fast]
    }
  }
  if {$best eq {}} {
    error [format "eco: no spare register for %s within %.3f ns of the %d registers it joins, the best reaches %.3f ns" \
      $id $bound [llength $joined] [lindex $closest 1]]
  }
  lassign $best inst far slow fast
  dict set ::eco_picked $id $inst
  dict set ::eco_used [$inst getName] $id
  puts [format "eco: register %s on %s, %.1f um from its %d joined registers, worst pair %.3f ns slow, %.3f ns fast%s" \
    $id [$inst getName] [eco_um $far] [llength $places] [lindex $slow 0] [lindex $fast 0] \
    [expr {[llength [lindex $slow 1]] ? ", [llength [lindex $slow 1]] on another clock" : ""}]]
}

# Cells that each gate drives: moved pins and the picked registers
set load_places {}
foreach entry $eco_rewire {
  lassign $entry cell pin source
  if {[lindex $source 0] eq "gate"} {
    dict lappend load_places [lindex $source 1] [eco_center [eco_inst $cell]]
  }
}
foreach entry $eco_registers {
  lassign $entry id pins
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "gate"} {
      dict lappend load_places [lindex $source 1] [eco_center [dict get $::eco_picked $id]]
    }
  }
}

# Give each gate the nearest free spare of its kind to its inputs and the
# cells it drives
set waiting $eco_gates
while {[llength $waiting] > 0} {
  set later {}
  foreach entry $waiting {
    lassign $entry id master pins
    set places {}
    set ready 1
    foreach {pin source} $pins {
      set place [source_place $source]
      if {$place eq {}} {
        set ready 0
        break
      }
      lappend places $place
    }
    if {!$ready} {
      lappend later $entry
      continue
    }
    if {[dict exists $load_places $id]} {
      lappend places {*}[dict get $load_places $id]
    }
    set target [centroid $places]
    set best {}
    foreach candidate [eco_free_spares $master] {
      set far [distance $candidate $target]
      if {$best eq {} || $far < [lindex $best 1]} {
        set best [list $candidate $far]
      }
    }
    if {$best eq {}} {
      error "eco: no free spare $master for gate $id"
    }
    lassign $best inst far
    dict set ::eco_picked $id $inst
    dict set ::eco_used [$inst getName] $id
    puts [format "eco: gate %s on %s, %.1f um from its pins' centre" $id [$inst getName] [eco_um $far]]
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco: gates [lmap entry $later {lindex $entry 0}] wait on each other"
  }
  set waiting $later
}

# Nets of the new logic
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# The combinational spares are dont_touch, which odb also holds against
# a new connection: lift it while the pins move, and set it again after
set untouchable {}
dict for {id inst} $::eco_picked {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}

dict for {id inst} $::eco_picked {
  set iterm [output_iterm $inst]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: spare [$inst getName] already drives [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create $block ${ECO_PREFIX}_$id]
  $iterm connect $net
  eco_touch $net
  eco_mark $inst $id
}

proc source_net {source} {
  lassign $source kind name
  if {$kind eq "net"} {
    return [eco_net [dict get $::eco_nets $name]]
  }
  return [eco_net ${::ECO_PREFIX}_$name]
}

# Move an input off its old net, a tie for a spare
proc move_input {inst pin source} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  set net [source_net $source]
  $iterm connect $net
  eco_touch $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

foreach entry $eco_registers {
  lassign $entry id pins
  foreach {pin source} $pins {
    move_input [dict get $::eco_picked $id] $pin $source
  }
}
foreach entry $eco_gates {
  lassign $entry id master pins
  foreach {pin source} $pins {
    move_input [dict get $::eco_picked $id] $pin $source
  }
}
foreach entry $eco_rewire {
  lassign $entry cell pin source
  move_input [eco_inst $cell] $pin $source
}

foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# No cell may be added, removed, moved or resized
set places_after [eco_cell_places]
set changed 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    incr changed
  }
}
set added [expr {[dict size $places_after] - [dict size $places_before] + $changed}]
if {$changed > 0 || [dict size $places_after] != [dict size $places_before]} {
  error "eco: $changed cells changed and $added added"
}
puts "eco: [dict size $places_after] cells, none added, removed, moved or resized"

# Report the spares used and the nets changed
set dbu [$block getDbUnitsPerMicron]
set output [open [eco_report eco_spares.txt] w]
puts $output "use\tkind\tcell\tgroup\tx_um\ty_um"
dict for {id inst} $::eco_picked {
  lassign [$inst getLocation] x y
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  puts $output [join [list $id [[$inst getMaster] getName] [$inst getName] $group \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
}
close $output
eco_save_touched
puts "eco: [dict size $::eco_picked] spares used, [dict size $::eco_touched] nets changed, in [eco_report eco_spares.txt] and eco_nets.txt"

save_checkpoint eco_edit
write_verilog [file join $BUILD_DIR edited.v]
stage_end
