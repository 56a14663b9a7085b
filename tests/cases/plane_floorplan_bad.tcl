# Plane floorplan broken on purpose

source [file join [file dirname [file normalize [info script]]] .. .. flow nif_plane settings.tcl]
read_technology
read_def [file join $BUILD_DIR place.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# turn the lower bank upright and push it into the center side
set lower [lindex [macro_instances] 1]
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setOrient R0
$lower setLocation [expr {$x + round(400 * $dbu)}] $y
$lower setPlacementStatus FIRM
puts "moved [$lower getName] 400 um east and turned it R0"

# Find the first scan data pin that a net reaches, through buffers.
proc next_scan_data {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $::SCAN_DATA_PIN} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1} {
        lappend pending [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      }
    }
  }
  error "no scan data pin behind [$net getName]"
}

# cut scan chain 2 behind its first register
set first [[next_scan_data [[$block findBTerm "$SCAN_IN\[2\]"] getNet]] getInst]
set second [next_scan_data [[$first findITerm $SCAN_OUTPUT_PIN] getNet]]
$second disconnect
puts "cut chain 2 between [$first getName] and [[$second getInst] getName]"

file mkdir [file join $BUILD_DIR bad]
write_def [file join $BUILD_DIR bad place.def]
puts "wrote [file join $BUILD_DIR bad place.def]"
