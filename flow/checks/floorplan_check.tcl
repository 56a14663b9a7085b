# Plane floorplan and scan check

set check_dir [file dirname [file normalize [info script]]]
source [file join $check_dir .. nif_plane settings.tcl]
set root_dir [file normalize [file join $check_dir .. ..]]
set def_file [flow_env CHECK_DEF [file join $BUILD_DIR place.def]]

# Floorplan and scan targets, which the flow's settings must meet too.
# A chain stitched by placement steps some 20 um from register to
# register, and one stitched in netlist order some hundreds.
set target_utilization 52
set target_channel 80
# The block's 5:1 at the area goal leaves a center side of about 295 um,
# which the core's rounding and its growth may narrow by a few percent.
set target_center 280
set target_orient {R0 MX}
set target_chains 4
set target_edges {
  bottom {cmd_ xw_ xr_ ptr_ sts_ reg_ clk rst_n scan_}
  top {pb_tx_ pb_rx_ ac_}
}
set target_mean_hop 50

# routing layers of the locked limits
set limits [open [file join $root_dir signoff $DESIGN_NAME.limits.toml]]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits_text -> target_top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> target_supply_layer]} {
  puts "FAIL limits: no routing layers in $DESIGN_NAME.limits.toml"
  exit 1
}

set passed 0
set failed 0
proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

puts "checking $def_file"
if {![file readable $def_file]} {
  puts "FAIL input: $def_file not found"
  exit 1
}
read_technology
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# settings
judge settings_utilization [expr {$CORE_UTILIZATION == $target_utilization}] \
  "CORE_UTILIZATION $CORE_UTILIZATION, target $target_utilization"
judge settings_keepouts [expr {$BANK_CHANNEL >= $target_channel &&
                               [lindex $MACRO_PLACE_HALO 0] > 0 && [lindex $MACRO_PLACE_HALO 1] > 0}] \
  "channel $BANK_CHANNEL, halo $MACRO_PLACE_HALO"
judge settings_orientation [expr {$BANK_ORIENT eq $target_orient}] "BANK_ORIENT $BANK_ORIENT"
judge settings_chains [expr {$SCAN_CHAINS == $target_chains}] "SCAN_CHAINS $SCAN_CHAINS"
judge settings_layers [expr {$MAX_ROUTING_LAYER eq $target_top_layer && $SUPPLY_PIN_LAYER eq $target_supply_layer}] \
  "signals up to $MAX_ROUTING_LAYER, supply pins on $SUPPLY_PIN_LAYER"
set setting_prefixes {}
foreach {edge patterns} $PIN_EDGES {
  lappend setting_prefixes $edge [lmap pattern $patterns {string trimright $pattern *}]
}
set target_prefixes {}
foreach {edge prefixes} $target_edges {
  lappend target_prefixes $edge [lrange $prefixes 0 end]
}
judge settings_pin_edges [expr {$setting_prefixes eq $target_prefixes}] "$setting_prefixes"

# utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [list [$inst getName] $inst]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$utilization <= $target_utilization}] \
  [format "%.1f%% of a %.1f x %.1f um core, target %d%%" $utilization [um [$core dx]] [um [$core dy]] $target_utilization]

# the same with the growth still to come after placement, in the band
set routed [expr {100.0 * ($cell_area * $PLACE_GROWTH_TO_COME + $macro_area) / $core_area}]
judge utilization_to_come [expr {abs($routed - $target_utilization) <= 1.0}] \
  [format "%.1f%% with the cells grown by %.3f, target %d%% +- 1 point" $routed $PLACE_GROWTH_TO_COME $target_utilization]

# banks: two, stacked on the west edge, bank 0 above
set banks [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 1}]
judge bank_count [expr {[llength $banks] == 2}] "[llength $banks] macros"
if {[llength $banks] == 2} {
  lassign $banks upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  judge bank_stack [expr {[$upper_box yMin] >= [$lower_box yMax] &&
                          [$upper_box xMin] == [$lower_box xMin]}] \
    "[$upper getName] above [$lower getName]"
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  judge bank_channel [expr {$channel >= $target_channel}] [format "%.2f um between the banks" $channel]
  set west [um [expr {min([$upper_box xMin], [$lower_box xMin]) - [$core xMin]}]]
  judge bank_west_edge [expr {$west <= 1.0}] [format "%.2f um from the core's west edge" $west]
  set orient [list [$upper getOrient] [$lower getOrient]]
  judge bank_orientation [expr {$orient eq $target_orient}] "upper [lindex $orient 0], lower [lindex $orient 1]"
}

# keep-outs: a center side of target_center free of macros, halos free of cells
set halo_dbu [expr {round([lindex $MACRO_PLACE_HALO 0] * $dbu)}]
set center_edge [expr {[tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]] + $halo_dbu}]
set center_width [um [expr {[$core xMax] - $center_edge}]]
judge center_free [expr {$center_width >= $target_center}] \
  [format "center side from x = %.2f um is %.2f um wide, target %d um" [um $center_edge] $center_width $target_center]
lassign $MACRO_PLACE_HALO halo_x halo_y
set halo_cells 0
foreach bank $banks {
  set box [$bank getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr halo_cells
    }
  }
}
judge halo_free [expr {$halo_cells == 0}] "$halo_cells cells in the bank halos of $MACRO_PLACE_HALO um"

# pins: each port on its edge, on the center side, on an allowed layer
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set wrong_edge {}
set west_of_center {}
set high_layer {}
set unassigned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {edge prefixes} $target_edges {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    lappend unassigned $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [expr {[$box yMin] <= [$die yMin] ? "bottom" :
                      [$box yMax] >= [$die yMax] ? "top" :
                      [$box xMin] <= [$die xMin] ? "left" :
                      [$box xMax] >= [$die xMax] ? "right" : "inside"}]
      if {$edge ne $expected} {
        lappend wrong_edge "$name ($edge)"
      }
      if {[$box xMin] < $center_edge} {
        lappend west_of_center $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_layer $name
      }
    }
  }
}
judge pin_groups [expr {[llength $unassigned] == 0}] \
  "[llength $unassigned] ports outside the edge groups [lrange $unassigned 0 4]"
judge pin_edges [expr {[llength $wrong_edge] == 0}] \
  "[llength $wrong_edge] pins off their edge [lrange $wrong_edge 0 4]"
judge pin_center_side [expr {[llength $west_of_center] == 0}] \
  "[llength $west_of_center] pins west of the center side [lrange $west_of_center 0 4]"
judge pin_layers [expr {[llength $high_layer] == 0}] \
  "[llength $high_layer] signal pins above $target_top_layer [lrange $high_layer 0 4]"

# supply pins on the top supply layer only
foreach net [list $POWER_NET $GROUND_NET] {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  judge supply_pins_$net [expr {$layers eq [list $target_supply_layer]}] "$net pins on [join $layers {, }]"
}

# scan: every register a scan cell, chains traced from their ports
set scan_masters {}
set plain_masters {}
foreach {plain scan} $SCAN_CELLS {
  lappend plain_masters $plain
  lappend scan_masters $scan
}
set plain_flops {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # spare registers stay off the chains, with their scan inputs tied
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [expr {$master in $scan_masters}]
    continue
  }
  if {$master in $plain_masters} {
    lappend plain_flops [$inst getName]
  } elseif {$master in $scan_masters} {
    lappend scan_flops $inst
  }
}
judge scan_cells [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan registers, [llength $plain_flops] left plain [lrange $plain_flops 0 2]"

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a net through buffers and inverters to the scan data pins and
# scan outputs that it reaches.
proc scan_reach {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string first "$::SCAN_OUT\[" [$bterm getName]] == 0} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::SCAN_DATA_PIN && [[$inst getMaster] getName] in $::scan_masters} {
        lappend pins $iterm
      } elseif {![[$inst getMaster] isBlock] && [llength [signal_pins $inst INPUT]] == 1 &&
                [llength [signal_pins $inst OUTPUT]] == 1} {
        lappend pending [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      }
    }
  }
  return [list $pins $ports]
}

proc first_stage {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach bterm [[$data getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  set output [$inst findITerm $::SCAN_OUTPUT_PIN]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne $::SCAN_DATA_PIN} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" &&
                [[[[lindex $loads 0] getInst] getMaster] getName] in $::scan_masters}]
}

set on_chain {}
set lengths {}
set hops {}
set chain_faults {}
set sync_ends {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set input [$block findBTerm "$SCAN_IN\[$chain\]"]
  set output "$SCAN_OUT\[$chain\]"
  if {$input eq "NULL"} {
    lappend chain_faults "no port $SCAN_IN\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set previous ""
  set last ""
  while 1 {
    lassign [scan_reach $net] pins ports
    if {[llength $pins] == 0} {
      if {$ports ne [list $output]} {
        lappend chain_faults "chain $chain ends at [expr {$ports eq {} ? {nothing} : $ports}] after $length registers"
      }
      break
    }
    if {[llength $pins] > 1 || [llength $ports] > 0} {
      lappend chain_faults "chain $chain forks after $length registers"
      break
    }
    set inst [[lindex $pins 0] getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$inst getBBox]
      set step [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2 +
                      abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
      lappend hops [um $step]
    }
    set previous $inst
    set last $inst
    incr length
    set net [[$inst findITerm $SCAN_OUTPUT_PIN] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [first_stage $last]} {
    lappend sync_ends "chain $chain ends on [$last getName]"
  }
}
judge scan_chains [expr {[llength $chain_faults] == 0}] \
  "[llength $lengths] chains of [join $lengths {, }] registers [join [lrange $chain_faults 0 3] {; }]"
judge scan_coverage [expr {[dict size $on_chain] == [llength $scan_flops]}] \
  "[dict size $on_chain] of [llength $scan_flops] scan registers on a chain, $spare_flops spare registers off them"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge scan_balance [expr {$spread <= 1}] "chain lengths differ by $spread"
}
set mean_hop [expr {[llength $hops] ? [tcl::mathop::+ {*}$hops] / [llength $hops] : 0.0}]
judge scan_order [expr {[llength $hops] > 0 && $mean_hop <= $target_mean_hop}] \
  [format "mean step between chained registers %.1f um, limit %d um" $mean_hop $target_mean_hop]
judge scan_ends [expr {[llength $sync_ends] == 0}] \
  "[llength $sync_ends] chains end on a synchronizer's first stage [lrange $sync_ends 0 1]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
