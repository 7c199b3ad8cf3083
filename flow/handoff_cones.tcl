# Macro pins in the cone of each data port: the fan-out of an input up to the
# registers and macro inputs that time it, and the fan-in of an output back to
# the registers and macros that launch it. Clock ports and the macros' clock
# pins are left out, since the tree reaches every macro.
proc write_port_cones {path macro_names} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set counts {input 0 output 0}
  set stream [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || ![dict exists $counts $direction]} continue
    dict incr counts $direction
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -flat]
    } else {
      set pins [get_fanin -to $port -flat]
    }
    set hits {}
    foreach pin $pins {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set master [get_property [$pin instance] ref_name]
      if {$master in $macro_names} {
        lappend hits "[get_full_name $pin]=$master"
      }
    }
    if {[llength $hits]} {
      puts $stream "$direction $name [join [lsort $hits] { }]"
    }
  }
  puts $stream "checked [dict get $counts input] inputs [dict get $counts output] outputs"
  close $stream
  puts "cones: [dict get $counts input] inputs and [dict get $counts output] outputs checked for [join $macro_names {, }]"
}
