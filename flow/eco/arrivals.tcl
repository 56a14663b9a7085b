# Clock arrivals of the release at one corner

source [file join [file dirname [file normalize [info script]]] eco.tcl]
set corner [flow_env ECO_CORNER slow]
stage_begin arrivals_$corner

# Load one corner alone, since several in one session mix the divided
# clock's latency
read_libraries $corner
read_db $ECO_START
eco_constraints
read_spef $ECO_START_SPEF

# Write the rising arrival of each clock at every register
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set output [open [eco_report arrivals_$corner.tsv] w]
puts $output "cell\tclock\tearly\tlate"
set count 0
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_property $pin instance]]
  foreach clock [get_property $pin clocks] {
    set arrival [rising_arrival $pin [get_name $clock]]
    if {[llength $arrival] == 2} {
      puts $output [join [list $inst [get_name $clock] {*}$arrival] \t]
      incr count
    }
  }
}
close $output
puts "eco: $count register clock arrivals at $corner in [eco_report arrivals_$corner.tsv]"
stage_end
