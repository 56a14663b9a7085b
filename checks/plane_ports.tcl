# The plane's own side of each south link: the delay inside the plane from
# the port to its register (inputs) or from its register to the port
# (outputs), read from the plane's timing as the period less the setup
# uncertainty, the budget that the constraints give every south port
# (CHECK_BUDGET) and the port's slack

set log_tag ports
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}
read_db [setting CHECK_ODB]
read_spef [corner_spef [setting CHECK_SPEF]]
set ::clock_tree_built 1
foreach sdc [setting CHECK_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set uncertainty [setting CHECK_SETUP_UNCERTAINTY]

set out [open [setting CHECK_OUT] w]
puts $out "port\tdirection\tbudget\tslack\tplane_side"
set count 0
foreach pattern [setting CHECK_SOUTH_PORTS] {
  foreach port [get_ports $pattern] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $out "[get_full_name $port]\t$direction\tnone\tnone\tnone"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set budget [setting CHECK_BUDGET]
    set side [expr {$period - $uncertainty - $budget - $slack}]
    puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f" [get_full_name $port] $direction $budget $slack $side]
    incr count
  }
}
close $out
puts "ports: $count south ports"
