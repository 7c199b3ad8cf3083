source $::env(FLOW_DIR)/open_corners.tcl
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on the
# upper layers, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_notes {}

# PIPE INSERTION
# Mean, least and greatest clock arrival at the pipe's registers behind its
# ports, counted from its clock pin, for each corner.
set insertion {}
set stream [open $::env(PIPE_INSERTION)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 5} {
    dict set insertion [lindex $line 0] [lrange $line 1 3]
  }
}
close $stream
foreach corner $::env(CORNERS) {
  if {![dict exists $insertion $corner]} {
    error "$::env(PIPE_INSERTION) gives no insertion for corner $corner"
  }
}

# MACRO CLOCK PINS
# The SRAMs and the pipes come off the net before the tree is built, so that
# the tree builder balances the registers alone. Each gets a branch of its own
# afterwards.
proc clock_pins_of {masters} {
  set pins {}
  foreach master $masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $::env(MACRO_CLOCK_PIN)"]
    }
  }
  return $pins
}

set sram_pins [clock_pins_of $::env(MACRO_NAMES)]
set pipe_pins [clock_pins_of $::env(PIPE)]
set clock_net [[sta::sta_to_db_pin [lindex $pipe_pins 0]] getNet]
foreach pin [concat $sram_pins $pipe_pins] {
  [sta::sta_to_db_pin $pin] disconnect
}

# CLOCK GATE COPIES
# A gate that drives hundreds of registers across the spine sits three or four
# buffer levels above them, so it was clocked about 300 ps early and its
# enable missed by up to 490 ps (run top-cts-2). Each such gate is copied, one
# copy for every group of at most 32 registers found by halving the
# group along its longer side, and each copy stands at its group's centre.
set gate_sinks 32

proc halves {iterms} {
  if {[llength $iterms] <= $::gate_sinks} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set middle [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$middle - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $sorted $middle end] {lindex $item 0}]
  return [concat [halves $low] [halves $high]]
}

set gate_copies 0
set gates_copied 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $::gate_sinks} {
    continue
  }
  incr gates_copied
  set groups [halves $sinks]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
lappend stage_notes [format "clock gates copied  %8d gates, %d copies (at most %d registers a gate)" \
  $gates_copied $gate_copies $::gate_sinks]

# The enables now reach across each gate's old spread, so they are buffered
# again before the tree.
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# CLOCK TREE
# With the stock options the registers' arrivals at SS spread from 599 to
# 786 ps. Buffering the long nets from the port to the roots of the gates'
# tree and the registers' tree gave 513 to 640 ps.
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# {corner ps}: midway between the early and late rising arrival of clk at a pin.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> corner]} {
        dict lappend found $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

# {corner {mean least greatest}} over a list of pins, each time shifted by offset.
# Path iterators read the arrivals as they stand, so timing is updated first.
proc spread {pins {offset 0}} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set times {}
  foreach pin $pins {
    dict for {corner time} [arrivals $pin] {
      dict lappend times $corner [expr {$time + $offset}]
    }
  }
  return [dict map {corner values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }]
}

proc mean_at {pins corner} {
  return [lindex [dict get [spread $pins] $corner] 0]
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set registers [get_full_name $cell] [get_pins -of_objects $cell -filter "is_clock == 1"]
  }
}
set register_pins {}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach pin [dict values $registers] {
  if {[dict exists [arrivals $pin] [lindex $::env(CORNERS) 0]]} {
    lappend register_pins $pin
  }
}

# TRUNK
# The tree builder's chain of buffers from the clock port ends where the tree
# first branches. The pipe branch and the delay for the registers start there.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trunk_end {net} {
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

proc driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

set split [trunk_end $clock_net]
set split_xy [driver_xy $split]
set tree_loads [loads_of $split]

# PIPE BRANCH
# Buffers stand at most span apart along each leg. The legs run from the
# trunk's end to the height of the pins' centre, then to a node beside the
# pipes' edge midway between the west and east pins, north and south, so that
# the four pins see legs of one length.
set span 60.0

proc add_buffer {name xy input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  lassign $xy x y
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  # A net that shares its driver's name stops Yosys from reading the netlist.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# An L-shaped leg through the given corners, a buffer at every span and at the end.
proc add_leg {name points input_net} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::span)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $piece + 1e-6} {
        set fraction [expr {$piece > 0 ? $along / $piece : 1.0}]
        set xy [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set along [expr {$along - $piece}]
    }
    set net [add_buffer ${name}_$index $xy $net]
  }
  return $net
}

set pins_xy {}
foreach pin $pipe_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend pins_xy [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set xs [lsort -real -unique [lmap xy $pins_xy {lindex $xy 0}]]
set ys [lsort -real -unique [lmap xy $pins_xy {lindex $xy 1}]]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set trunk_x [lindex $split_xy 0]
set step [expr {$::env(MACRO_HALO) + 1.0}]
set north_y [expr {[lindex $ys end] - $step}]
set south_y [expr {[lindex $ys 0] + $step}]

set root [add_leg pipe_clock_feed [list $split_xy [list $trunk_x $centre_y]] $split]
set nodes [dict create \
  north [add_leg pipe_clock_north [list [list $trunk_x $centre_y] [list $trunk_x $north_y] [list $centre_x $north_y]] $root] \
  south [add_leg pipe_clock_south [list [list $trunk_x $centre_y] [list $trunk_x $south_y] [list $centre_x $south_y]] $root]]
foreach pin $pipe_pins xy $pins_xy {
  lassign $xy x y
  set side [expr {$y > $centre_y ? "north" : "south"}]
  set leaf_y [expr {$side eq "north" ? $north_y : $south_y}]
  set name pipe_clock_[string map {u_pipe ""} [get_full_name [get_cells -of_objects $pin]]]
  set leaf [add_leg $name [list [list $centre_x $leaf_y] [list $x $leaf_y]] [dict get $nodes $side]]
  [sta::sta_to_db_pin $pin] connect $leaf
}
estimate_parasitics -placement

# BRANCH DELAY
# A chain of buffers at the trunk's end delays either the registers' tree or
# the pipe branch, so that the pipes' pins lead the registers' mean by the
# pipe's own insertion delay. The first buffer also unloads the trunk, so
# buffers are added one at a time while the error at the worst corner falls.
proc errors_now {} {
  set errors {}
  foreach corner $::env(CORNERS) {
    set lead [expr {[mean_at $::register_pins $corner] - [mean_at $::pipe_pins $corner]}]
    dict set errors $corner [expr {[lindex [dict get $::insertion $corner] 0] - $lead}]
  }
  return $errors
}

proc worst {errors} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
}

set delayed(registers) [list $split $tree_loads]
set pipe_loads [loads_of $split]
foreach load $tree_loads {
  set pipe_loads [lsearch -all -inline -not -exact $pipe_loads $load]
}
set delayed(pipes) [list $split $pipe_loads]

proc add_delay {side name} {
  lassign $::delayed($side) input loads
  set net [add_buffer $name $::split_xy $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set ::delayed($side) [list $net $loads]
  estimate_parasitics -placement
}

proc remove_delay {side} {
  lassign $::delayed($side) net loads
  set inst [[$net getFirstOutput] getInst]
  set input [[$inst findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set ::delayed($side) [list $input $loads]
  estimate_parasitics -placement
}

set errors [errors_now]
set before $errors
set side [expr {[dict get $errors [lindex $::env(CORNERS) 0]] > 0 ? "registers" : "pipes"}]
set name [expr {$side eq "registers" ? "clock_delay" : "pipe_clock_delay"}]
set count 0
while {$count < 40} {
  add_delay $side ${name}_[expr {$count + 1}]
  set next [errors_now]
  if {[worst $next] >= [worst $errors]} {
    remove_delay $side
    break
  }
  set errors $next
  incr count
}
foreach corner $::env(CORNERS) {
  lappend stage_notes [format "pipe lead error at %s %+7.1f ps before the delay, %+.1f ps after" \
    $corner [dict get $before $corner] [dict get $errors $corner]]
}
lappend stage_notes [format "delay on the %s: %d buffers at (%.1f, %.1f) um" $side $count {*}$split_xy]
set split [lindex $delayed(registers) 0]

# SRAM BRANCH
# A root buffer and one buffer beside each pin, fed from the chain of buffers
# ahead of the register tree where the SRAMs arrive nearest the registers' mean.
proc name_driver {pin inst_name net_name} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  [[$net getFirstOutput] getInst] rename $inst_name
  $net rename $net_name
}

proc buffer_beside {pin name} {
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] found x y
  set box [[$term getInst] getBBox]
  set step [expr {1000 * ($::env(MACRO_HALO) + 1.0)}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {$x - $step}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {$x + $step}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {$y - $step}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {$y + $step}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pin -buffer_name ${name}_buffer -net_name $name \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  name_driver $pin ${name}_buffer $name
}

proc build_branch {pins name register_net target_pins} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set term [sta::sta_to_db_pin $pin]
    $term connect $register_net
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
  }
  set count [llength $pins]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins -buffer_name ${name}_root -net_name $name \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  name_driver [lindex $pins 0] ${name}_root $name
  set index 0
  foreach pin $pins {
    buffer_beside $pin ${name}_$index
    incr index
  }

  estimate_parasitics -placement
  set target 0
  foreach pin $target_pins {
    set target [expr {$target + [get_property $pin arrival_max_rise]}]
  }
  set target [expr {$target / [llength $target_pins]}]
  set root_pin [get_pins ${name}_root/A]
  set offset 0
  foreach pin $pins {
    set offset [expr {$offset + [get_property $pin arrival_max_rise]}]
  }
  set offset [expr {$offset / $count - [get_property $root_pin arrival_max_rise]}]
  set best [$register_net getName]
  set best_error 1e9
  set net [get_nets [$register_net getName]]
  while {1} {
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    set error [expr {abs([get_property $load arrival_max_rise] + $offset - $target)}]
    if {$error < $best_error} {
      set best [get_full_name $net]
      set best_error $error
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  set root_input [[$block findInst ${name}_root] findITerm A]
  $root_input disconnect
  $root_input connect [$block findNet $best]
  estimate_parasitics -placement
}

set register_net [$block findNet [$clock_net getName]_regs]
if {$register_net eq "NULL"} {
  set register_net $split
}
build_branch $sram_pins sram_clock $register_net $register_pins

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at FF and setup at SS in one
# pass. Hold gets a margin, because the block is timed a little worse inside
# the top than alone.
read_constraints_on_tree $::env(SDC_FUNC)
estimate_parasitics -placement
# Setup repair is held to the five passes of placement, which took the
# placed top about three minutes; the remaining misses are left to the RTL.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {100 100}
optimize_mirroring
global_connect
check_placement -verbose
write_db $::env(LEVEL_DIR)/cts.odb

# REPORTS
estimate_parasitics -placement

# PORT REGISTERS
# Registers on a path to or from a top port, and those on either side of a
# pipe's pins. The pipe's own registers behind its pins count as its pin's
# arrival plus its insertion delay. Repair resizes registers, which replaces
# their pins, so every pin is looked up again.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set registers [get_full_name $cell] [get_pins -of_objects $cell -filter "is_clock == 1"]
  }
}
set register_pins {}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach pin [dict values $registers] {
  if {[dict exists [arrivals $pin] [lindex $::env(CORNERS) 0]]} {
    lappend register_pins $pin
  }
}
set sram_pins [clock_pins_of $::env(MACRO_NAMES)]
set pipe_pins [clock_pins_of $::env(PIPE)]

set delays {}
foreach inst [$block getInsts] {
  if {[regexp {^(pipe_clock|clock)_delay_\d+$} [$inst getName] -> side]} {
    dict incr delays $side
  }
}
foreach side {clock pipe_clock} label {"registers' tree" "pipe branch"} {
  lappend stage_notes [format "delay buffers on the %-15s %3d" $label [expr {[dict exists $delays $side] ? [dict get $delays $side] : 0}]]
}

proc functional {pins} {
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![regexp {(^|/)(scan_en|test_mode|clk|ref_clk)$} $name]} {
      lappend kept $pin
    }
  }
  return $kept
}

proc clock_pins_among {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::registers $name]} {
      lappend pins [dict get $::registers $name]
    }
  }
  return [lsort -unique $pins]
}

set pipe_inputs {}
set pipe_outputs {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(PIPE)"] {
  set pipe_inputs [concat $pipe_inputs [functional [get_pins -of_objects $cell -filter "direction == input"]]]
  set pipe_outputs [concat $pipe_outputs [functional [get_pins -of_objects $cell -filter "direction == output"]]]
}
set port_registers [clock_pins_among [concat \
  [get_fanout -from [functional [all_inputs]] -endpoints_only -only_cells] \
  [get_fanin -to [functional [all_outputs]] -startpoints_only -only_cells]]]
set pipe_registers [clock_pins_among [concat \
  [get_fanout -from $pipe_outputs -endpoints_only -only_cells] \
  [get_fanin -to $pipe_inputs -startpoints_only -only_cells]]]

proc skew_note {label pins corner {low 0} {high 0}} {
  set mean [mean_at $::register_pins $corner]
  lassign [dict get [spread $pins] $corner] average least greatest
  return [format "  %-34s %5d   %+7.1f %+7.1f ps" $label [llength $pins] \
    [expr {$least + $low - $mean}] [expr {$greatest + $high - $mean}]]
}

foreach corner $::env(CORNERS) {
  lassign [dict get $insertion $corner] inner least greatest
  lappend stage_notes [format "clock arrival at %s, register mean %.1f ps, pipe insertion %.1f ps (%.1f to %.1f)" \
    $corner [mean_at $register_pins $corner] $inner $least $greatest]
  lappend stage_notes "  registers                            count   from the mean"
  lappend stage_notes [skew_note "all clk registers" $register_pins $corner]
  lappend stage_notes [skew_note "on top port paths" $port_registers $corner]
  lappend stage_notes [skew_note "top side of pipe pins" $pipe_registers $corner]
  lappend stage_notes [skew_note "pipe side (pin + insertion)" $pipe_pins $corner $least $greatest]
  lappend stage_notes [skew_note "SRAM clock pins" $sram_pins $corner]
}

source $::env(FLOW_DIR)/report_corners.tcl
