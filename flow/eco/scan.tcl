# ECO scan stitch of the new registers

source [file join [file dirname [file normalize [info script]]] eco.tcl]
stage_begin eco_scan

open_checkpoint eco_place
set block [eco_block]
eco_load_touched
set start_chains [flow_env ECO_START_CHAINS build/nif_plane/reports/scan_chains.rpt]

# Read the start layout's chains
set order {}
set input [open $start_chains]
foreach line [split [read $input] \n] {
  if {[llength $line] == 2} {
    lassign $line chain name
    dict lappend order $chain $name
  }
}
close $input

# Join each new register to the scan enable of its nearest chained neighbour
# and put it in the chain after that neighbour, never at a chain's end
foreach inst [eco_cells] {
  if {![eco_is_flop $inst]} {
    continue
  }
  lassign [eco_center $inst] x y
  set best ""
  foreach chain [dict keys $order] {
    set members [dict get $order $chain]
    foreach name [lrange $members 0 end-1] {
      set member [$block findInst $name]
      lassign [eco_center $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
  set members [dict get $order $best_chain]
  set position [lsearch -exact $members $best]
  set next [$block findInst [lindex $members [expr {$position + 1}]]]
  set previous [$block findInst $best]

  [$inst findITerm $SCAN_ENABLE_PIN] connect [[$previous findITerm $SCAN_ENABLE_PIN] getNet]
  set next_data [$next findITerm $SCAN_DATA_PIN]
  set shift_net [$next_data getNet]
  [$inst findITerm $SCAN_DATA_PIN] connect $shift_net
  $next_data disconnect
  set output [$inst findITerm $SCAN_OUTPUT_PIN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  $next_data connect [$output getNet]
  foreach net [list $shift_net [$output getNet] [[$inst findITerm $SCAN_ENABLE_PIN] getNet]] {
    eco_touch $net
  }
  dict set order $best_chain [linsert $members [expr {$position + 1}] [string map {\\ {}} [$inst getName]]]
  puts [format "scan: %s joins chain %s after %s, %.1f um away" [$inst getName] $best_chain $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Write the chains as the flow does
set listing [open [eco_report scan_chains.rpt] w]
foreach chain [lsort -integer [dict keys $order]] {
  foreach name [dict get $order $chain] {
    puts $listing "$chain [[$block findInst $name] getName]"
  }
  puts "scan: chain $chain has [llength [dict get $order $chain]] registers"
}
close $listing
eco_save_touched

save_checkpoint eco_scan
stage_end
