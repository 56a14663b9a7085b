# Failing and near paths of both levels linked flat, one line a path, for
# the classes of checks/path_classes.py: each path's slack, its clock terms
# and its data delay split into cells and wires, and the gating slack of
# every clock gate

set log_tag classes
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set out_dir [setting CHECK_OUT]
set side [setting CHECK_SIDE]
set slack_limit [setting CHECK_SLACK_LIMIT]
set path_limit [setting CHECK_PATH_LIMIT]
file mkdir $out_dir
puts "classes: $mode at $corner, $side paths under $slack_limit ns into $out_dir"

read_flat_design

proc ns {value} {
  return [format %.4f [expr {$value * 1e9}]]
}

# The net on the plane's side of a plane pin names the port, since the
# netlists keep port nets under their ports' names.
proc plane_port {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(u_plane[0-3])/} $name -> plane]} {
    return ""
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    set net_name [get_full_name $net]
    if {[regexp "^$plane/(\[A-Za-z_\]+)(\\\[\[0-9\]+\\\])?\$" $net_name -> port]} {
      return "$plane/$port"
    }
  }
  return ""
}

# Clock arrival at the clock pin of the cell that drives a path's first
# pin, or none where the path starts at a port
proc launch_arrival {pin} {
  if {[get_property $pin is_port]} {
    return none
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach candidate [get_pins -quiet $cell/*] {
    if {[get_property $candidate direction] eq "input" && [get_property $candidate is_register_clock]} {
      return [get_property $candidate arrival_max_rise]
    }
  }
  return none
}

set out [open [file join $out_dir paths.tsv] w]
puts $out [join {slack start end start_clock end_clock launch start_time capture margin arrival cell wire
  cells crossings} \t]

# Write one path; returns 0 where the tool gives a point without its pin
proc write_path {out path} {
  set points [get_property $path points]
  if {[llength $points] == 0} {
    return 0
  }
  set cell 0.0
  set wire 0.0
  set cells 0
  set previous ""
  set crossings {}
  set previous_scope ""
  foreach point $points {
    if {[catch {set pin [get_property $point pin]}]} {
      return 0
    }
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set scope top
    regexp {^(u_plane[0-3])/} $name -> scope
    if {$previous ne ""} {
      set delay [expr {$arrival - [lindex $previous 1]}]
      if {[get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $delay}]
        incr cells
      } else {
        set wire [expr {$wire + $delay}]
      }
      if {$scope ne $previous_scope} {
        set port [plane_port [expr {$scope eq "top" ? [lindex $previous 0] : $pin}]]
        lappend crossings [expr {$port eq "" ? "$previous_scope>$scope" : $port}]
      }
    }
    set previous [list $pin $arrival]
    set previous_scope $scope
  }
  set first [lindex $points 0]
  set start_time [get_property $first arrival]
  set launch [launch_arrival [get_property $first pin]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]
  puts $out [join [list [format %.4f [get_property $path slack]] $start $end $start_clock $end_clock \
    [expr {$launch eq "none" ? "-" : [format %.4f $launch]}] [format %.4f $start_time] \
    [ns [expr {[$path target_clk_delay] + [$path check_crpr]}]] [ns [$path margin]] \
    [ns [$path data_arrival_time]] [format %.4f $cell] [format %.4f $wire] $cells \
    [expr {[llength $crossings] ? [join $crossings ,] : "-"}]] \t]
  return 1
}

# The paths are read in windows of slack from the worst, and a path whose
# points the tool has dropped in a long list is asked for again alone.
set count 0
set retry {}
set window_low [expr {floor([worst_slack -$side] * 20.0) / 20.0}]
for {set low $window_low} {$low < $slack_limit} {set low [expr {$low + 0.05}]} {
  set high [expr {min($low + 0.05, $slack_limit)}]
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 \
      -slack_min $low -slack_max $high] {
    if {[get_property $path slack] >= $high} {
      continue
    }
    if {[write_path $out $path]} {
      incr count
    } else {
      lappend retry [get_full_name [get_property $path endpoint]]
    }
  }
}
set unread {}
foreach name $retry {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set path [lindex [find_timing_paths -path_delay $side -to $object -group_path_count 1] 0]
  if {[llength $object] == 1 && $path ne "" && [write_path $out $path]} {
    incr count
  } else {
    lappend unread $name
  }
}
close $out
puts "classes: $count paths, [llength $retry] of them asked for again, [llength $unread] unread"
if {[llength $unread] > 0} {
  puts [join [lrange $unread 0 9] \n]
  error "classes: [llength $unread] paths could not be read"
}

# Gating slack of every clock gate: the slack at its enable pin, and the
# arrival of its clock pin
if {$side eq "max"} {
  set gates [open [file join $out_dir gates.tsv] w]
  puts $gates "gate\tslack\tclock_arrival\tloads"
  set count 0
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $gate]
    set enable [get_pins $name/GATE]
    set clock [get_pins $name/CLK]
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]]
    set slack [get_property $enable slack_max]
    set arrival [get_property $clock arrival_max_rise]
    puts $gates [join [list $name [format %.4f $slack] [format %.4f $arrival] $loads] \t]
    incr count
  }
  close $gates
  puts "classes: $count clock gates"
}
puts "classes: done"
