# Top hold ECO, second step: the hold misses of one mode at the fast corner,
# timed flat with the planes as the flat timing check times them, and where
# the top can delay each

set log_tag eco
source [file join [file dirname [file normalize [info script]]] .. .. checks flat_design.tcl]

set mode [setting ECO_MODE]
set target [setting ECO_HOLD_TARGET]
set out_file [setting ECO_OUT]
puts "eco: hold paths of $mode under $target ns"
read_flat_design

# A pin of the top's own cells, or a port: no hierarchy in its name
proc top_level {pin} {
  return [expr {[llength [split [get_full_name $pin] /]] <= 2 &&
                ![string match u_plane?/* [get_full_name $pin]]}]
}

# The load to delay on a path: the pin after the path's last driver in the
# top, or the plane's pin where the path enters a plane, or the output port
proc delay_point {points} {
  set driver ""
  set load ""
  set kind ""
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set pin [lindex $points $i]
    set is_port [get_property $pin is_port]
    if {![top_level $pin]} {
      continue
    }
    if {($is_port && $i == 0) || (!$is_port && [get_property $pin direction] eq "output")} {
      if {$i + 1 >= $count} {
        continue
      }
      set next [lindex $points [expr {$i + 1}]]
      set driver $pin
      if {[get_property $next is_port]} {
        set kind port
        set load [get_full_name $next]
      } elseif {[top_level $next]} {
        set kind pin
        set load [get_full_name $next]
      } else {
        set plane [lindex [split [get_full_name $next] /] 0]
        set kind plane
        set load ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
          if {[get_property $other is_hierarchical] && [string match $plane/* [get_full_name $other]]} {
            set load [get_full_name $other]
          }
        }
      }
    }
  }
  if {$driver eq "" || $load eq ""} {
    return {}
  }
  return [list $kind [get_full_name $driver] $load]
}

set output [open $out_file.new w]
puts $output "mode\tkind\tdriver\tload\tslack\tendpoint"
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
set found 0
set missed 0
foreach path $paths {
  set points [lmap point [get_property $path points] {get_property $point pin}]
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [format %.4f [get_property $path slack]]
  set place [delay_point $points]
  if {$place eq {}} {
    puts "eco: no point in the top to delay the path to $endpoint ($slack ns)"
    incr missed
    continue
  }
  lassign $place kind driver load
  puts $output "$mode\t$kind\t$driver\t$load\t$slack\t$endpoint"
  incr found
}
puts $output "finished\t$found\t$missed"
close $output
file rename -force $out_file.new $out_file
puts "eco: $mode: $found hold paths under $target ns with a point to delay in the top, $missed without"
