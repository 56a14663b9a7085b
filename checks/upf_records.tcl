# UPF commands as records

# Run the UPF in an interpreter of its own, in which every UPF command only
# writes a record, so that its Tcl variables, loops and lists are expanded
# exactly as a UPF reader would. Each record is one JSON line: the scope,
# the command and its words, each word as its list elements and each of
# those as its own list elements.

set upf $::env(CHECK_UPF)
set records $::env(CHECK_UPF_RECORDS)

set commands {
  upf_version set_scope set_design_top
  create_power_domain create_supply_port create_supply_net create_supply_set
  connect_supply_net set_domain_supply_net associate_supply_set
  create_logic_port create_logic_net connect_logic_net
  load_upf add_port_state add_power_state create_pst add_pst_state
  create_power_switch set_isolation set_isolation_control set_level_shifter
  set_retention set_retention_control set_port_attributes map_isolation_cell
  use_interface_cell
}

proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc json_word {word} {
  set items {}
  foreach item $word {
    lappend items "\[[join [lmap part $item {json_text $part}] ,]\]"
  }
  return "\[[join $items ,]\]"
}

set out [open $records w]
set scope {}
set files [list [file normalize $upf]]

proc record {command args} {
  global out scope files
  set words [lmap word $args {json_word $word}]
  puts $out "{\"file\": [json_text [lindex $files end]], \"scope\": [json_text [join $scope /]],\
    \"command\": [json_text $command], \"words\": \[[join $words ,]\]}"

  # follow a loaded file inside its scope
  if {$command eq "load_upf"} {
    set inner ""
    set path ""
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-scope"} {
        incr index
        set inner [lindex $args $index]
      } elseif {[string match -* $word]} {
        incr index
      } else {
        set path $word
      }
    }
    if {$path eq ""} {
      error "load_upf names no file"
    }
    lappend scope {*}[split $inner /]
    lappend files [file normalize $path]
    upf eval [list source $path]
    set files [lrange $files 0 end-1]
    set scope [lrange $scope 0 end-[llength [split $inner /]]]
  }
}

interp create upf
foreach command $commands {
  upf alias $command record $command
}
# An unknown command stops the reading, since a command that is not
# recorded would leave intent out unseen.
upf eval {
  proc unknown {args} {
    error "not a known UPF command: [lindex $args 0]"
  }
}

puts "upf: reading $upf"
if {[catch {upf eval [list source $upf]} message options]} {
  close $out
  file delete $records
  puts "upf: $message"
  puts [join [lrange [split [dict get $options -errorinfo] \n] 1 14] \n]
  exit 1
}
close $out
puts "upf: wrote $records"
