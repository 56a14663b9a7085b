# ECO netlist edit

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_edit

read_libraries
read_db $ECO_START
source $ECO_PLAN
set block [eco_block]
set db [ord::get_db]
set ::eco_touched {}

# Find registers by their name without the suffix of synthesis
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[eco_is_flop $inst] && [string first "\$" $name] > 0} {
    dict set registers [string range $name 0 [expr {[string first "\$" $name] - 1}]] $inst
  }
}
puts "eco: [dict size $registers] registers in $ECO_START"

# Names as the database keeps those read from a netlist, with the brackets
# of a flattened name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Nets of the plan's references
set ties 0
set ECO_TIE_LOADS 8
proc reference_net {ref} {
  global block db registers ties ECO_PREFIX
  lassign $ref kind value pin
  switch -- $kind {
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
      return $net
    }
    port {
      # take an input through its port buffer, and give it one if it has none
      global port_nets
      if {[info exists port_nets($value)]} {
        return $port_nets($value)
      }
      set bterm [$block findBTerm $value]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $value not found"
      }
      set net [$bterm getNet]
      set loads [eco_loads $net]
      if {[llength $loads] == 1 && [llength [eco_signal_iterms [[lindex $loads 0] getInst] INPUT]] == 1 &&
          [llength [eco_signal_iterms [[lindex $loads 0] getInst] OUTPUT]] == 1} {
        set net [[lindex [eco_signal_iterms [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
      } elseif {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block [$db findMaster $::BUFFER_CELL] "${ECO_PREFIX}_input_[regsub -all {\W} $value _]"]
        eco_mark $buffer
        [lindex [eco_signal_iterms $buffer INPUT] 0] connect $net
        eco_touch $net
        set net [odb::dbNet_create $block "${ECO_PREFIX}_input_[regsub -all {\W} $value _]_net"]
        [lindex [eco_signal_iterms $buffer OUTPUT] 0] connect $net
      }
      set port_nets($value) $net
      return $net
    }
    register {
      if {![dict exists $registers $value]} {
        error "register $value not found"
      }
      set iterm [[dict get $registers $value] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${ECO_PREFIX}_[regsub -all {\W} $value _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    const {
      # share a tie among a few loads, as the flow does
      global tie_nets
      if {[info exists tie_nets($value)] && [llength [eco_loads $tie_nets($value)]] < $::ECO_TIE_LOADS} {
        return $tie_nets($value)
      }
      set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {$value ? "L_HI" : "L_LO"}]
      incr ties
      set tie [odb::dbInst_create $block [$db findMaster $master] "${ECO_PREFIX}_tie$ties"]
      eco_mark $tie
      set net [odb::dbNet_create $block "${ECO_PREFIX}_tie${ties}_net"]
      [$tie findITerm $output] connect $net
      set tie_nets($value) $net
      return $net
    }
    old {
      foreach {name pin} $value {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          return [[$inst findITerm $pin] getNet]
        }
      }
      error "none of the old drivers $value is in the layout"
    }
  }
  error "unknown reference $ref"
}

proc connect_pins {inst pins} {
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "open"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      eco_touch $old
      $iterm disconnect
    }
    set net [reference_net $ref]
    $iterm connect $net
    eco_touch $net
  }
}

# Create the new gates and registers
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  eco_mark $inst
}
# Registers go in as their scan twins, chained once placed
foreach entry $eco_added {
  lassign $entry name register master pins clocks
  if {![dict exists $SCAN_CELLS $master]} {
    error "register $name ($master) has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $SCAN_CELLS $master]] [db_name $name]]
  eco_mark $inst
  dict set registers $register $inst
}
foreach cell $eco_cells {
  lassign $cell name master pins
  connect_pins [$block findInst $name] $pins
}
foreach entry $eco_added {
  lassign $entry name register master pins clocks
  connect_pins [dict get $registers $register] $pins
}
puts "eco: [llength $eco_cells] gates, [llength $eco_added] registers and $ties ties added"

# Rewire the changed registers
foreach entry $eco_changed {
  lassign $entry register pins
  if {![dict exists $registers $register]} {
    error "changed register $register not found"
  }
  connect_pins [dict get $registers $register] $pins
}
puts "eco: [llength $eco_changed] registers rewired"

# Feed each changed output's port buffer from its new cone
foreach entry $eco_outputs {
  lassign $entry port buffer pin ref
  set inst [$block findInst $buffer]
  if {$inst eq "NULL" || [[[$block findBTerm $port] getNet] getName] ne [[[lindex [eco_signal_iterms $inst OUTPUT] 0] getNet] getName]} {
    error "output $port is not driven by $buffer"
  }
  connect_pins $inst [list $pin $ref]
}
puts "eco: [llength $eco_outputs] outputs take new cones"

# Take out registers that the new design lacks, closing their scan chain
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed register $name not found"
  }
  set scan_in [[$inst findITerm $SCAN_DATA_PIN] getNet]
  set output [[$inst findITerm $SCAN_OUTPUT_PIN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [eco_loads $output] {
      if {[[$iterm getMTerm] getName] eq $SCAN_DATA_PIN} {
        $iterm disconnect
        $iterm connect $scan_in
        eco_touch $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_touch [$iterm getNet]
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}

# Sweep the gates that drive nothing any more, and the dangling nets
set removed_cells [expr {[info exists removed_cells] ? $removed_cells : {}}]
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [eco_loads $net]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $ANTENNA_CELL} {
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        continue
      }
      if {[$master isBlock] || [eco_is_flop $inst] || [llength [eco_signal_iterms $inst OUTPUT]] != 1} {
        continue
      }
      foreach input [eco_signal_iterms $inst INPUT] {
        if {[$input getNet] ne "NULL"} {
          eco_touch [$input getNet]
        }
      }
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      set swept 1
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched $name
      odb::dbNet_destroy $net
    }
  }
}

# Record what changed
set output [open [eco_report eco_removed.txt] w]
foreach name [lsort $removed_cells] {
  puts $output $name
}
close $output
puts "eco: [llength $removed_cells] start cells removed, listed in [eco_report eco_removed.txt]"
eco_save_touched
global_connect

save_checkpoint eco_edit
stage_end
