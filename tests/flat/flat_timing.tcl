# Flat timing of the top with every pipe copy's own parasitics, one mode and
# one corner a session.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design acamar_nat

read_spef $::env(TOP_SPEF)
foreach copy {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  read_spef -path $copy $::env(PIPE_SPEF)
}
# The constraints as the top alone read them, with its own port reference.
read_sdc $::env(REFERENCE_SDC)

# SHIFT THROUGH THE CLOCK GATES
# With its SE pin held at 1, the kit's clock gate view passes only the falling
# edge, and every rising-edge register behind it goes untimed (15,622 top and
# 7,684 pipe clock pins on run top-24). In shift every gate passes the clock,
# so the gates' SE pins are held at 0 here instead: the clock then reaches the
# registers through the same CLK to GCLK arc, and the gate's enable is checked
# as in func, which asks more than shift needs. The count of clock pins that
# see one edge below shows whether this served.
if {$::env(MODE) eq "shift"} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  if {[llength $gate_enables] == 0} {
    error "flat: no clock gate SE pin found in shift"
  }
  set_case_analysis 0 $gate_enables
  puts "flat shift gates [llength $gate_enables]"
}

# A placed database has no clock tree, so its clocks stay ideal.
set source [string trim [read [open [file rootname $::env(TOP_SPEF)].source]]]
if {$source eq "extracted"} {
  set_propagated_clock [all_clocks]
}
puts "flat parasitics $source"

# PARASITICS
# Every pipe copy must be annotated; a SPEF read under the wrong path leaves
# its nets bare without an error.
set annotation_file $::env(OUT_DIR)/annotation_$::env(MODE)_$::env(CORNER).txt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [read [open $annotation_file]]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat: no annotation summary in report_parasitic_annotation"
}

# Unused SRAM outputs, unread input bits and dangling repair buffers drive
# nets without loads, which carry no parasitics. Only loaded nets count.
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat: unannotated driver $name is not in the netlist"
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr bare
  }
}
puts "flat annotation unannotated_drivers $bare"

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "flat result %s %s setup %.1f tns %.1f hold %.1f" $::env(MODE) $::env(CORNER) $setup $tns $hold]

proc in_pipe {pin} {
  string match {u_pipe[0-3]/*} [get_full_name $pin]
}

# CLOCKED REGISTERS
# A mode's case analysis may stop a clock, so that a register sees neither
# edge. A clock pin that sees one edge only comes from the cell views: the
# kit's clock gates pass only the falling edge while their scan enable is held
# high, and every rising-edge register behind them then goes untimed.
foreach level {top pipe} {
  set stopped($level) 0
  set one_edge($level) 0
}
foreach pin [all_registers -clock_pins] {
  set edges 0
  foreach edge {rise fall} {
    if {abs([get_property $pin arrival_max_$edge]) < 1e30} {
      incr edges
    }
  }
  set level [expr {[in_pipe $pin] ? "pipe" : "top"}]
  if {$edges == 0} {
    incr stopped($level)
  } elseif {$edges == 1} {
    incr one_edge($level)
  }
}
puts "flat clocks stopped top $stopped(top) pipe $stopped(pipe) one_edge top $one_edge(top) pipe $one_edge(pipe)"

# REFERENCE PINS
# The port budgets count from these pins, so their clock arrival here, set
# against the top's own, shows how far the flattened pipes move it.
foreach {clock pin} $::env(REFERENCE_PINS) {
  if {$pin eq "ideal"} {
    continue
  }
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    error "flat: reference pin $pin of $clock is not in the flat netlist"
  }
  set latency [expr {([get_property $found arrival_min_rise] + [get_property $found arrival_max_rise]) / 2}]
  puts [format "flat clock %s %s latency %.1f" $clock $pin $latency]
}

# PATH CLASSES
# Port paths are given apart from paths between registers, and those by the
# level of each end. Pipe register, SRAM and clock gate ends inside a copy
# count as the pipe's.
set starts(top) {}
set starts(pipe) {}
foreach pin [all_registers -clock_pins] {
  lappend starts([expr {[in_pipe $pin] ? "pipe" : "top"}]) $pin
}
set ends(top) {}
set ends(pipe) {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port]} {
    continue
  }
  lappend ends([expr {[in_pipe $pin] ? "pipe" : "top"}]) $pin
}

set classes [list \
  input [list -from [all_inputs -no_clocks]] \
  output [list -to [all_outputs]] \
  top [list -from $starts(top) -to $ends(top)] \
  top_pipe [list -from $starts(top) -to $ends(pipe)] \
  pipe_top [list -from $starts(pipe) -to $ends(top)] \
  pipe [list -from $starts(pipe) -to $ends(pipe)]]

foreach {check delay} {setup max hold min} {
  set least ""
  foreach {class selection} $classes {
    set paths [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "flat: no $check path in class $class"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "flat paths %s %s %s %s %.1f %s %s" $::env(MODE) $::env(CORNER) $class $check $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    sta::report_path_ends [list $path]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }

  # A path end that no class holds would go unreported.
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {$worst < $least - 0.05} {
    error [format "flat: worst %s slack %.1f is outside every path class (%.1f)" $check $worst $least]
  }
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
