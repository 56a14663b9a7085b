# Plane clock skew trim, one pass in a session of its own (see skew.tcl)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common skew_trim.tcl]
set pass $::env(SKEW_PASS)
set out $::env(SKEW_OUT)

read_libraries [list $SETUP_CORNER]
read_db $::env(SKEW_IN)
read_constraints_with_tree
set block [ord::get_db_block]

# make the changes that the pass before decided, and route them
if {$::env(SKEW_PLAN_IN) ne ""} {
  lassign [skew_apply $::env(SKEW_PLAN_IN) $pass] changed nets
  skew_route $changed $nets skew_$pass
  global_connect
  check_supplies [list $POWER_NET $GROUND_NET]
  write_db $out.odb
  write_def $out.def
}

# extract, time at the setup corner, and decide the next changes: every
# register aims at the registers' median, each bank its lead before it
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out.spef
read_corner_spef $out.spef [list $SETUP_CORNER]
set registers {}
set banks {}
skew_walk [$block findNet clk]
set arrivals {}
foreach name [array names skew_sinks] {
  foreach pin $skew_sinks($name) {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] getName] eq $BANK_CELL} {
      lappend banks $pin
    } elseif {[[$inst getMaster] isSequential]} {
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
foreach pin $banks {
  dict set targets $pin [expr {$median - $BANK_CLOCK_LEAD}]
}
puts [format "skew: %d registers from %.3f to %.3f ns, median %.3f ns, spread %.3f ns; %d banks" \
  [llength $registers] [lindex $arrivals 0] [lindex $arrivals end] $median \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $banks]]
set stream [open $out.insertion w]
puts $stream [format %.4f $median]
close $stream
# figure of merit: the registers' spread
set stream [open $out.metric w]
puts $stream [format %.4f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
close $stream
skew_decide [$block findNet clk] $targets $out.tsv $::env(SKEW_PLAN_OUT)
report_worst_slack -max -digits 3
