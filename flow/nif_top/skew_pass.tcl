# Top clock skew trim, one pass in a session of its own (see skew.tcl)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common skew_trim.tcl]
set pass $::env(SKEW_PASS)
set out $::env(SKEW_OUT)

read_libraries [list $SETUP_CORNER]
read_db $::env(SKEW_IN)
read_constraints_with_tree
read_constraints $FUNC_SDC_FILE
set block [ord::get_db_block]

proc skew_before_placement {} {
  top_fence_north_cells
}
proc skew_after_placement {} {
  top_connect_cell_supplies
}

# make the changes that the pass before decided, and route them
if {$::env(SKEW_PLAN_IN) ne ""} {
  lassign [skew_apply $::env(SKEW_PLAN_IN) $pass] changed nets
  skew_route $changed $nets skew_$pass
  global_connect
  top_connect_cell_supplies
  check_supplies [list $POWER_NET $GROUND_NET $PLANE_POWER_NET]
  write_db $out.odb
  write_def $out.def
}

# Extract, time at the setup corner, and decide the next changes. Every
# top register aims at the top registers' median, but for the clock
# divider's, which are clocked early on purpose; each plane's clock pin
# aims that much ahead of it that the plane's registers meet the median,
# by the plane's own median insertion with the offset by which the top's
# timing of the plane's clock pin reads the insertion shorter.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out.spef
read_corner_spef $out.spef [list $SETUP_CORNER]
set insertion [expr {[string trim [exec cat $::env(SKEW_PLANE_INSERTION)]] + $SKEW_PLANE_INSERTION_OFFSET}]
skew_walk [[$block findBTerm clk] getNet]
set registers {}
set planes {}
set arrivals {}
foreach name [array names skew_sinks] {
  foreach pin $skew_sinks($name) {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] getName] eq $PLANE_CELL} {
      lappend planes $pin
    } elseif {[[$inst getMaster] isSequential] && ![string match $SKEW_FIXED_PATTERN [$inst getName]]} {
      lappend registers $pin
      lappend arrivals [skew_arrival [get_pins $pin]]
    }
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set targets [dict create]
foreach pin $registers {
  dict set targets $pin $median
}
set plane_spread {}
foreach pin $planes {
  dict set targets $pin [expr {$median - $insertion}]
  lappend plane_spread [expr {[skew_arrival [get_pins $pin]] - ($median - $insertion)}]
}
puts [format "skew: %d top registers from %.3f to %.3f ns, median %.3f ns, spread %.3f ns; %d plane clock pins from %+.3f to %+.3f ns of their target" \
  [llength $registers] [lindex $arrivals 0] [lindex $arrivals end] $median \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $planes] \
  [tcl::mathfunc::min {*}$plane_spread] [tcl::mathfunc::max {*}$plane_spread]]
# figure of merit: the spread of the top registers and of the planes'
# registers as the pins' arrivals place them
set low [expr {min([lindex $arrivals 0], $median + [tcl::mathfunc::min {*}$plane_spread])}]
set high [expr {max([lindex $arrivals end], $median + [tcl::mathfunc::max {*}$plane_spread])}]
set stream [open $out.metric w]
puts $stream [format %.4f [expr {$high - $low}]]
close $stream
skew_decide [[$block findBTerm clk] getNet] $targets $out.tsv $::env(SKEW_PLAN_OUT)
report_worst_slack -max -digits 3
