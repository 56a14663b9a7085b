# Scan chains of the top's own registers

# The top's chains take the low bits of the scan ports; the bits above
# belong to the planes, whose chains pass the top unchanged.
proc top_scan_ports {base} {
  set bits [lrange [port_bits $base] 0 [expr {$::SCAN_CHAINS - 1}]]
  if {[llength $bits] != $::SCAN_CHAINS} {
    error "$::SCAN_CHAINS chains need as many bits of $base"
  }
  foreach bterm $bits {
    if {[$bterm getNet] eq "NULL"} {
      error "port [$bterm getName] is on no net"
    }
  }
  return $bits
}

# Order the scan registers along serpentine bands of the placement, west
# to east in one band and back in the next, cut the order into chains of
# equal length and join them from the scan inputs to the scan outputs.
# Registers on a generated clock come first: in shift their clock comes
# through the clock mux, later than clk, so the one step from them to the
# clk registers is safe for hold, where the opposite step is not.
proc top_scan_stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band [expr {round($::SCAN_BAND * $dbu)}]
  set scan_masters [scan_cells]
  set inputs [top_scan_ports $::SCAN_IN]
  set outputs [top_scan_ports $::SCAN_OUT]

  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan register [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set row [expr {([$box yCenter] - [$core yMin]) / $band}]
    set x [expr {$row % 2 == 0 ? [$box xCenter] : -[$box xCenter]}]
    set domain 1
    foreach clock [get_property [get_pins [$inst getName]/$::SCAN_CLOCK_PIN] clocks] {
      if {[$clock is_generated]} {
        set domain 0
      }
    }
    lappend placed [list $domain $row $x $inst]
  }
  set sorted {}
  set generated 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $placed]]] {
    lappend sorted [lindex $entry 3]
    if {[lindex $entry 0] == 0} {
      incr generated
    }
  }
  puts "scan: $generated registers on generated clocks lead the first chain"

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

    # end the chain on a register that is no synchronizer stage
    if {[scan_first_stage [lindex $members end]]} {
      for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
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

    set net [[lindex $inputs $chain] getNet]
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
