# Scan insertion by database edits

proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $bterm]
    } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc port_net {base} {
  set bits [port_bits $base]
  if {[llength $bits] != 1} {
    error "port $base not found"
  }
  set net [[lindex $bits 0] getNet]
  if {$net eq "NULL"} {
    error "port $base is on no net"
  }
  return $net
}

proc scan_cells {} {
  set cells {}
  foreach {plain scan} $::SCAN_CELLS {
    lappend cells $scan
  }
  return $cells
}

proc signal_iterms {inst direction} {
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

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Swap every register for its scan twin in place, keeping its name and
# nets, and join the scan enable. Registers without a twin stop the run.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $::SCAN_ENABLE]
  set scan_masters [scan_cells]

  set flops {}
  set missing {}
  foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::SCAN_CELLS $name]} {
      lappend flops $inst
    } elseif {![$master isBlock] && $name ni $scan_masters} {
      lappend missing "[$inst getName] ($name)"
    }
  }
  if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 19] \n]
    error "[llength $missing] registers have no scan twin"
  }

  set dbu [$block getDbUnitsPerMicron]
  set added_area 0.0
  foreach inst $flops {
    set name [$inst getName]
    set master [$inst getMaster]
    set twin [$db findMaster [dict get $::SCAN_CELLS [$master getName]]]
    if {$twin eq "NULL"} {
      error "scan cell [dict get $::SCAN_CELLS [$master getName]] is not in the libraries"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set added_area [expr {$added_area + (double([$twin getWidth]) * [$twin getHeight] -
      double([$master getWidth]) * [$master getHeight]) / $dbu / $dbu}]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $::SCAN_ENABLE_PIN] connect $enable_net
  }
  puts [format "scan: %d registers swapped for scan cells, %.0f um2 added" [llength $flops] $added_area]
  return [llength $flops]
}

# A register whose data comes straight from an input port, or whose
# output feeds nothing but the data pin of one other register, may be
# the first stage of a synchronizer.
proc scan_first_stage {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach bterm [[$data getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  set output [$inst findITerm $::SCAN_OUTPUT_PIN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] ne $::SCAN_DATA_PIN} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" &&
                [[[$load getInst] getMaster] getName] in [scan_cells]}]
}

# Remove a tie or buffer that drives nothing any more, and then whatever
# drove only that cell.
proc remove_dangling {inst} {
  if {[llength [signal_iterms $inst INPUT]] > 1 || [[$inst getMaster] isBlock]} {
    return
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set drivers {}
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
          lappend drivers [$driver getInst]
        }
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach driver [lsort -unique $drivers] {
    remove_dangling $driver
  }
}

# Drive an output port from a net through a new buffer, moving whatever
# drove the port before onto a net of its own.
proc drive_port {bterm net buffer_name} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set old_drivers {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend old_drivers $iterm
    }
  }
  set loads [net_loads $port_net]
  if {[llength $loads] > 0} {
    set kept [odb::dbNet_create $block "${buffer_name}_old"]
    foreach iterm [concat $old_drivers $loads] {
      $iterm disconnect
      $iterm connect $kept
    }
  } else {
    foreach iterm $old_drivers {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_dangling $inst
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::BUFFER_CELL] $buffer_name]
  [lindex [signal_iterms $buffer INPUT] 0] connect $net
  [lindex [signal_iterms $buffer OUTPUT] 0] connect $port_net
  return $buffer
}

# Buffer an input port onto a net of its own for the scan data pin
proc buffer_input_port {bterm buffer_name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "${buffer_name}_out"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::BUFFER_CELL] $buffer_name]
  [lindex [signal_iterms $buffer INPUT] 0] connect [$bterm getNet]
  [lindex [signal_iterms $buffer OUTPUT] 0] connect $net
  return $net
}

proc scan_output_net {inst} {
  set output [$inst findITerm $::SCAN_OUTPUT_PIN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Order the scan registers along serpentine bands of the placement, from
# the east end of the lowest band, cut the order into chains of equal
# length and join them from the scan inputs to the scan outputs.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band [expr {round($::SCAN_BAND * $dbu)}]
  set scan_masters [scan_cells]

  set inputs [port_bits $::SCAN_IN]
  set outputs [port_bits $::SCAN_OUT]
  if {[llength $inputs] != $::SCAN_CHAINS || [llength $outputs] != $::SCAN_CHAINS} {
    error "$::SCAN_CHAINS chains need as many $::SCAN_IN and $::SCAN_OUT bits"
  }

  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan register [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($y - [$core yMin]) / $band}]
    if {$row % 2 == 0} {
      set x [expr {-$x}]
    }
    lappend placed [list $row $x $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lappend sorted [lindex $entry 2]
  }

  set total [llength $sorted]
  if {$total < $::SCAN_CHAINS} {
    error "$total scan registers cannot fill $::SCAN_CHAINS chains"
  }
  set listing [open [report_file scan_chains.rpt] w]
  set start 0
  for {set chain 0} {$chain < $::SCAN_CHAINS} {incr chain} {
    set length [expr {$total / $::SCAN_CHAINS + ($chain < $total % $::SCAN_CHAINS ? 1 : 0)}]
    set members [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length

    # move a non-synchronizer register to the end of the chain
    set last [expr {[llength $members] - 1}]
    if {[scan_first_stage [lindex $members $last]]} {
      for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![scan_first_stage [lindex $members $i]]} {
          set moved [lindex $members $i]
          set members [lreplace $members $i $i]
          lappend members $moved
          break
        }
      }
      if {[scan_first_stage [lindex $members end]]} {
        error "scan chain $chain can only end on a synchronizer stage"
      }
    }

    set net [buffer_input_port [lindex $inputs $chain] "scan_in_buffer_$chain"]
    foreach inst $members {
      set data [$inst findITerm $::SCAN_DATA_PIN]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $net
      set net [scan_output_net $inst]
      puts $listing "$chain [$inst getName]"
    }
    drive_port [lindex $outputs $chain] $net "scan_out_buffer_$chain"
    puts "scan: chain $chain has [llength $members] registers, [[lindex $inputs $chain] getName] to [[lindex $outputs $chain] getName]"
  }
  close $listing
  return $total
}
