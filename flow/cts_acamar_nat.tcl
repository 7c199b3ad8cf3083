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
# The SRAMs and the pipes come off the net before the tree is built, and each
# gets a branch of its own afterwards.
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

# CELLS OF THE TREE
# The trunk, the H-tree and the leaf drivers use one strong buffer. Every gate
# starts at the middle size of its kind, and the free registers' leaf buffers
# take the gates' threshold flavour, so that they track the gates across
# corners. Both are sized later.
set flavour [regsub {^[^_]+} $::env(CTS_BUFFER) ""]
set tree_buffer BUFx12f$flavour
foreach iterm [$clock_net getITerms] {
  set gate_master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $gate_master]} {
    break
  }
}
set gate_master ICGx3[regsub {^[^_]+} $gate_master ""]
set free_buffer BUFx4f[regsub {^[^_]+} $gate_master ""]

# CLOCK GATE COPIES
# Every gate's registers are split into groups of at most gate_sinks within
# gate_span, halving each group along its longer side. The gate moves to the
# centre of the first group, and each other group gets a copy of the gate at
# its centre. Every gate then hangs on a leaf driver like a buffer, so that a
# gate and its registers share the tree down to the leaf. The router lays
# these leaf nets on M2 and M3, where the tree's estimate on M5 does not see
# their resistance. In groups of 24 within 40 um, run top-36 put 53 register
# clock pins over 60 ps at TT, up to 94.6 ps on a leaf net of 112 um.
set gate_sinks 16
set gate_span 30.0

proc halves {iterms limit span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ([llength $iterms] <= $limit && max($span_x, $span_y) <= $span * $units)} {
    return [list $iterms]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set middle [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$middle - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $sorted $middle end] {lindex $item 0}]
  return [concat [halves $low $limit $span] [halves $high $limit $span]]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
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
  if {![llength $sinks]} {
    continue
  }
  set groups [halves $sinks $gate_sinks $gate_span]
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set master [$gate getMaster]
  $gate setLocation {*}[centre_of [lindex $groups 0]]
  if {[llength $groups] == 1} {
    continue
  }
  incr gates_copied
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
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre_of $group]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
lappend stage_notes [format "clock gates copied  %8d gates, %d copies (at most %d registers within %.0f um a gate)" \
  $gates_copied $gate_copies $gate_sinks $gate_span]

# The enables now reach across each gate's old spread, so they are buffered
# again before the tree. The pipes' Liberty gives their input pins no slew
# limit, so a scan port's wire to a pipe across the die (over 100 fF and a
# slew of 2 ns in run top-14) breaks no rule, and only a length limit buffers it.
# A tie cell fed loads across the spine (one TIELO 70 loads at a 3.7 ns slew
# in run top-15), so each load gets a tie of its own. The copies' test enables
# join the scan_en and test_mode nets, which the SDC holds constant and repair
# would skip, so the case analysis is lifted while they are buffered.
repair_tie_fanout -separation 2 [get_lib_pins */[join $::env(TIELO) /]]
repair_tie_fanout -separation 2 [get_lib_pins */[join $::env(TIEHI) /]]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# CLOCK SINKS
set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {[$master isSequential]} {
    lappend free_pins $iterm
  } else {
    error "clk drives [[$iterm getInst] getName] ([$master getName]), which is neither a register nor a clock gate"
  }
}
foreach iterm [concat $gate_pins $free_pins] {
  $iterm disconnect
}

proc add_buffer {name master xy input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lassign [clear_of_macros $xy] x y
  $inst setLocation [expr {round($x * $units - [$cell getWidth] / 2)}] [expr {round($y * $units - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  # A net that shares its driver's name stops Yosys from reading the netlist.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  return $net
}

# A point that falls on a macro or its halo moves to the nearest edge outside.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$::env(MACRO_HALO) + 1.0}]
    lappend macro_boxes [list [expr {[$box xMin] / double($units) - $margin}] [expr {[$box yMin] / double($units) - $margin}] \
      [expr {[$box xMax] / double($units) + $margin}] [expr {[$box yMax] / double($units) + $margin}]]
  }
}

proc clear_of_macros {xy} {
  lassign $xy x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lassign [lindex [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0] distance x y
    }
  }
  return [list $x $y]
}

# An L-shaped leg through the given corners, a buffer at every tree_span and at the end.
set tree_span 100.0

proc add_leg {name points input_net} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::tree_span - 1e-6)))}]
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
    set net [add_buffer ${name}_$index $::tree_buffer $xy $net]
    incr ::tree_count
  }
  return $net
}

# FREE REGISTER LEAVES
# Registers without a gate hang in groups on a buffer of their own, which
# stands at the depth of a gate.
set free_sinks 24
set free_span 40.0
set leaf_pins $gate_pins
set index 0
foreach group [halves $free_pins $free_sinks $free_span] {
  incr index
  lassign [centre_of $group] x y
  set net [add_buffer clock_free_$index $free_buffer [list [expr {$x / double($units)}] [expr {$y / double($units)}]] ""]
  foreach iterm $group {
    $iterm connect $net
  }
  lappend leaf_pins [[[$net getFirstOutput] getInst] findITerm A]
}
lappend stage_notes [format "free register leaves %7d buffers (%s) for %d registers" $index $free_buffer [llength $free_pins]]

# TRUNK
# From the clock port at the north channel mouth straight down the channel to
# the centre of the spine, where the H-tree, the pipe branch and the delay for
# the registers start.
set core [$block getCoreArea]
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach pin $pipe_pins {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set spine_low [expr {$spine_low / double($units)}]
set spine_high [expr {$spine_high / double($units)}]
set spine [list [expr {[$core xMin] / double($units)}] $spine_low [expr {[$core xMax] / double($units)}] $spine_high]
set centre [list [expr {([lindex $spine 0] + [lindex $spine 2]) / 2}] [expr {($spine_low + $spine_high) / 2}]]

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

set port_xy [driver_xy $clock_net]
set tree_count 0
set split [add_leg clock_trunk [list $port_xy [list [lindex $port_xy 0] [lindex $centre 1]] $centre] $clock_net]
set split_xy $centre
lappend stage_notes [format "trunk               %8d buffers (%s) from (%.1f, %.1f) to (%.1f, %.1f) um" \
  $tree_count $tree_buffer {*}$port_xy {*}$centre]

# H-TREE
# Each level halves its box across the longer side, with legs of one length to
# both halves, until a box holds no more than tap_area of the spine. Halves
# without sinks are left out. Sinks outside the spine count at its edge. A
# leaf driver takes at most leaf_fanout loads, since the largest gates have
# 5.6 fF clock pins.
set tap_area 2500.0
set leaf_fanout 8
set leaf_span 40.0
set tree_nets {}
set leaf_count 0
set tap_count 0

proc h_tree {name net box loads} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend ::tree_nets $net
  if {$width * $height <= $::tap_area} {
    incr ::tap_count
    set index 0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach group [halves [lmap load $loads {lindex $load 0}] $::leaf_fanout $::leaf_span] {
      incr index
      lassign [centre_of $group] x y
      set leaf [add_buffer ${name}_leaf$index $::tree_buffer [list [expr {$x / double($units)}] [expr {$y / double($units)}]] $net]
      foreach iterm $group {
        $iterm connect $leaf
      }
      lappend ::tree_nets $leaf
      incr ::leaf_count
    }
    return
  }
  if {$width >= $height} {
    set middle [expr {($x0 + $x1) / 2}]
    set children [list w [list $x0 $y0 $middle $y1] e [list $middle $y0 $x1 $y1]]
    set axis 1
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set children [list s [list $x0 $y0 $x1 $middle] n [list $x0 $middle $x1 $y1]]
    set axis 2
  }
  foreach {side child} $children {
    set inside {}
    foreach load $loads {
      set low [expr {[lindex $load $axis] < $middle}]
      if {$low == ($side in {w s})} {
        lappend inside $load
      }
    }
    if {![llength $inside]} {
      continue
    }
    lassign $child cx0 cy0 cx1 cy1
    set target [list [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
    h_tree $name$side [add_leg $name$side [list $centre $target] $net] $child $inside
  }
}

set loads {}
foreach iterm $leaf_pins {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
set tree_count 0
set tree_loads {}
set root [odb::dbNet_create $block clock_tree_root]
$root setSigType CLOCK
h_tree clock_tree_ $root $spine $loads
foreach iterm [$root getITerms] {
  $iterm disconnect
  $iterm connect $split
  lappend tree_loads $iterm
}
odb::dbNet_destroy $root
set tree_nets [lrange $tree_nets 1 end]
lappend stage_notes [format "H-tree              %8d buffers to %d taps of at most %.0f um2, %d leaf drivers (at most %d loads within %.0f um)" \
  $tree_count $tap_count $tap_area $leaf_count $leaf_fanout $leaf_span]

# REF_CLK
# The slow clock has a few dozen registers in one corner, so the tree builder
# takes it alone.
clock_tree_synthesis -clk_nets ref_clk -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) -sink_clustering_enable

# The tree builder puts the root buffer beside the registers, and on run top-24
# the port drove about 340 um of wire to it, 428.6 ps of slew at SS on the root's
# input. The port now drives a leg of buffers, one at least every tree_span,
# that ends at the root.
set ref_net [$block findNet ref_clk]
set ref_loads [$ref_net getITerms]
if {[llength $ref_loads] == 0} {
  error "ref_clk drives nothing after its tree was built"
}
set ref_xy [driver_xy $ref_net]
set root_xy [centre_of $ref_loads]
set root_xy [list [expr {[lindex $root_xy 0] / double($units)}] [expr {[lindex $root_xy 1] / double($units)}]]
# The tree builder marks its buffers dont_touch; the mark is lifted for the move
# and set again.
set ref_kept {}
foreach iterm $ref_loads {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    lappend ref_kept $inst
    $inst setDoNotTouch 0
  }
  $iterm disconnect
}
set tree_count 0
set ref_leg [add_leg ref_clk_leg [list $ref_xy [list [lindex $ref_xy 0] [lindex $root_xy 1]] $root_xy] $ref_net]
foreach iterm $ref_loads {
  $iterm connect $ref_leg
}
foreach inst $ref_kept {
  $inst setDoNotTouch 1
}
lappend stage_notes [format "ref_clk leg         %8d buffers (%s) from (%.1f, %.1f) to the root at (%.1f, %.1f) um" \
  $tree_count $tree_buffer {*}$ref_xy {*}$root_xy]

# The tree builder splits the registers' box in halves, not the registers: on
# run top-37 one leaf also fed the two flops of u_ref_rst_sync, 107 um from the
# rest (96.2 ps of clock slew at TT). Registers farther than far_span from
# their leaf driver move to a leg of their own from that driver.
set far_span 60.0
set tree_count 0
set far_count 0
foreach net [$block getNets] {
  if {![string match clknet_*ref_clk [$net getName]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [driver_xy $net] x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x / double($units) - $x0) + abs($y / double($units) - $y0) > $far_span} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  lassign [centre_of $far] x y
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  foreach iterm $far {
    $iterm disconnect
  }
  set leg [add_leg [$net getName]_far [list [list $x0 $y0] [list $x $y0] [list $x $y]] $net]
  foreach iterm $far {
    $iterm connect $leg
  }
  incr far_count [llength $far]
}
lappend stage_notes [format "ref_clk far legs    %8d buffers (%s) for %d registers over %.0f um from their leaf driver" \
  $tree_count $tree_buffer $far_count $far_span]
set_propagated_clock [all_clocks]

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {100 100}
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

# TREE BALANCE
# The taps and leaf drivers differ in load, and a gate's delay follows its
# registers, from about 25 ps with one to over 100 ps with 32 at the slow
# corner. Level by level from the taps down, each cell steps one size at a
# time toward the registers' mean at the slow corner, measured over the
# registers below it. A size already tried that did no better is not tried
# again, nor one that left the clock slew at its loads above leaf_slew. A leaf
# cell that is still early at its smallest size gets a delay buffer ahead of
# it, since a gate with a few registers leads a full one by 30 to 40 ps.
set balance_rounds 4
set balance_tolerance 5.0
set leaf_slew 75.0  ;# at SS, about 0.7 of it at TT against a limit of 60 ps
set gate_flavour [regsub {^[^_]+} $gate_master ""]
set driver_sizes [lmap size {x6f x8 x10 x12f x16f} {string cat BUF $size $flavour}]
set leaf_sizes [list [lmap size {x2 x3 x4 x5 x6p67DC x8DC} {string cat ICG $size $gate_flavour}] \
  [lmap size {x2 x3 x4f x6f x8 x10} {string cat BUF $size $gate_flavour}]]

set delayed_leaves {}

proc balance {groups loads size_lists label {delay ""}} {
  set block [ord::get_db_block]
  set corner [lindex $::env(CORNERS) 0]
  set tried {}
  for {set round 1} {$round <= $::balance_rounds + 1} {incr round} {
    set times [dict get [spread $::register_pins] $corner]
    set mean [lindex $times 0]
    # Every group is measured before any cell changes.
    set errors {}
    dict for {name pins} $groups {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [dict get [arrivals $pin] $corner]}]
      }
      set slew 0.0
      foreach pin [dict get $loads $name] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
      set error [expr {$sum / [llength $pins] - $mean}]
      set master [[[$block findInst $name] getMaster] getName][expr {[dict exists $::delayed_leaves $name] ? "+delay" : ""}]
      dict set tried $name $master [expr {$slew > $::leaf_slew ? 1e9 : abs($error)}]
      dict set errors $name [list $error $slew]
    }
    if {$round > $::balance_rounds} {
      break
    }
    set steps 0
    dict for {name measured} $errors {
      lassign $measured error slew
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set state [expr {[dict exists $::delayed_leaves $name] ? "+delay" : ""}]
      foreach sizes $size_lists {
        set index [lsearch -exact $sizes $master]
        if {$index < 0} {
          continue
        }
        if {$slew > $::leaf_slew || $error > $::balance_tolerance} {
          set next [expr {$index + 1}]
        } elseif {$error < -$::balance_tolerance} {
          set next [expr {$index - 1}]
        } else {
          continue
        }
        if {$next < 0 && $delay ne "" && $state eq ""} {
          set input [clock_input $inst]
          lassign [$inst getLocation] x y
          set units [$block getDbUnitsPerMicron]
          set net [add_buffer clock_leaf_delay_[expr {[dict size $::delayed_leaves] + 1}] $delay \
            [list [expr {$x / double($units)}] [expr {$y / double($units)}]] [$input getNet]]
          $input disconnect
          $input connect $net
          dict set ::delayed_leaves $name 1
          incr steps
          continue
        }
        set candidate [lindex $sizes $next]
        if {$next < 0 || $candidate eq "" ||
            ([dict exists $tried $name $candidate$state] && [dict get $tried $name $candidate$state] >= [dict get $tried $name $master$state])} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        incr steps
      }
    }
    estimate_parasitics -placement
    if {!$steps} {
      break
    }
  }
  return [format "balance of the %-13s %4d cells, register spread at %s %+.1f to %+.1f ps" \
    $label [dict size $groups] $corner [expr {[lindex $times 1] - $mean}] [expr {[lindex $times 2] - $mean}]]
}

# The registers below each leaf cell, leaf driver and tap, and the clock
# inputs that each one drives, whose slew is checked.
proc input_above {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
  if {![llength $input]} {
    set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return $input
}

proc driver_of {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc name_of {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

foreach level {leaf driver tap} {
  set below($level) {}
  set driven($level) {}
}
set inputs {}
foreach pin $register_pins {
  set leaf_input [input_above $pin]
  set leaf [name_of $leaf_input]
  dict lappend below(leaf) $leaf $pin
  dict lappend driven(leaf) $leaf $pin
  if {![dict exists $inputs $leaf]} {
    set driver_input [input_above $leaf_input]
    set tap_input [input_above $driver_input]
    dict set inputs $leaf [list [name_of $driver_input] [name_of $tap_input]]
    dict lappend driven(driver) [name_of $driver_input] $leaf_input
    if {![dict exists $driven(tap) [name_of $tap_input]] || $driver_input ni [dict get $driven(tap) [name_of $tap_input]]} {
      dict lappend driven(tap) [name_of $tap_input] $driver_input
    }
  }
  lassign [dict get $inputs $leaf] driver tap
  dict lappend below(driver) $driver $pin
  dict lappend below(tap) $tap $pin
}
lappend stage_notes [balance $below(tap) $driven(tap) [list $driver_sizes] taps]
lappend stage_notes [balance $below(driver) $driven(driver) [list $driver_sizes] "leaf drivers"]
lappend stage_notes [balance $below(leaf) $driven(leaf) $leaf_sizes "leaf cells" BUFx2$gate_flavour]
lappend stage_notes [format "delay buffers ahead of leaf cells %d (BUFx2%s)" [dict size $delayed_leaves] $gate_flavour]

# PIPE BRANCH
# The legs run from the trunk's end to the centre of the four pins, then north
# and south to a node beside the pipes' edge, then to each pin, so that the
# four pins see legs of one length.
set pins_xy {}
foreach pin $pipe_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend pins_xy [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set xs [lsort -real -unique [lmap xy $pins_xy {lindex $xy 0}]]
set ys [lsort -real -unique [lmap xy $pins_xy {lindex $xy 1}]]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set step [expr {$::env(MACRO_HALO) + 1.0}]
set north_y [expr {[lindex $ys end] - $step}]
set south_y [expr {[lindex $ys 0] + $step}]

set pipe_root [add_leg pipe_clock_feed [list $split_xy [list $centre_x $centre_y]] $split]
set nodes [dict create \
  north [add_leg pipe_clock_north [list [list $centre_x $centre_y] [list $centre_x $north_y]] $pipe_root] \
  south [add_leg pipe_clock_south [list [list $centre_x $centre_y] [list $centre_x $south_y]] $pipe_root]]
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
set delayed(pipes) [list $split [list [[$block findInst pipe_clock_feed_1] findITerm A]]]

proc add_delay {side name} {
  lassign $::delayed($side) input loads
  set net [add_buffer $name $::tree_buffer $::split_xy $input]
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

# SRAM BRANCH
# A root buffer and one buffer beside each pin, hung on the net of the
# register tree within sram_reach whose arrival brings the SRAMs nearest the
# registers' mean, then sized like the tree.
set sram_reach 60.0
set sram_tries 4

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
  insert_buffer -buffer_cell $::tree_buffer -load_pins $pin -buffer_name ${name}_buffer -net_name $name \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  name_driver $pin ${name}_buffer $name
}

proc build_branch {pins name candidates target_pins} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($units)}]
    set sum_y [expr {$sum_y + $y / double($units)}]
  }
  set count [llength $pins]
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set near {}
  foreach net $candidates {
    lassign [driver_xy $net] x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance <= $::sram_reach} {
      lappend near [list $net $distance]
    }
  }
  if {![llength $near]} {
    error "no net of the register tree within $::sram_reach um of the SRAMs at ([join $centre {, }]) um"
  }
  set near [lsort -real -index 1 $near]
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect [lindex $near 0 0]
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::tree_buffer -load_pins $pins -buffer_name ${name}_root -net_name $name \
    -location $centre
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
  set expected {}
  foreach entry $near {
    set net [lindex $entry 0]
    set driver [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
    lappend expected [list $net [expr {abs([get_property $driver arrival_max_rise] + $offset - $target)}]]
  }

  # The wire to the root moves the result, so the best few are tried in place.
  set corner [lindex $::env(CORNERS) 0]
  set root_input [[$block findInst ${name}_root] findITerm A]
  set best ""
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 1 $expected] 0 $::sram_tries-1] {
    set net [lindex $entry 0]
    $root_input disconnect
    $root_input connect $net
    estimate_parasitics -placement
    set error [expr {[mean_at $pins $corner] - [mean_at $target_pins $corner]}]
    if {abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
  }
  $root_input disconnect
  $root_input connect $best
  estimate_parasitics -placement
  return [format "%s on %s, %+.1f ps from the register mean at %s" $name [$best getName] $best_error $corner]
}

lappend stage_notes [build_branch $sram_pins sram_clock [concat [list [lindex $delayed(registers) 0]] $tree_nets] $register_pins]
set sram_groups [dict create sram_clock_root $sram_pins]
foreach pin $sram_pins {
  dict set sram_groups [[driver_of [sta::sta_to_db_pin $pin]] getName] [list $pin]
}
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
lappend stage_notes [balance $sram_groups $sram_groups [list $driver_sizes] "SRAM branch"]

# TREE CELLS KEPT
# Setup repair swaps the tree's buffers to SLVT like any others. On the
# placement of run top-14 it swapped 33 and moved the registers' mean 53 ps off
# the pipes' lead, so every buffer of both trees is kept from repair. The
# gates are kept by the list of cells not to use. global_connect skips a cell
# that is kept, so the supplies are joined first.
global_connect
set kept 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set todo [list [$block findNet [get_full_name $source]]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      # The tree builder's dummy loads drive no net.
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master] || [$inst isDoNotTouch]} {
          continue
        }
        if {![string match ICG* $master]} {
          $inst setDoNotTouch 1
          incr kept
        }
        lappend todo [[$inst getFirstOutput] getNet]
      }
    }
  }
}
lappend stage_notes [format "tree cells kept from repair %d" $kept]

# SCAN CHAINS ALONG THE TREE
# The chains were stitched by location before the tree existed, so most links
# joined flops on different leaf cells, and on the placement of run top-17
# hold repair put 3,946 of its 6,066 buffers on scan links. Each clock's flops
# are listed here leaf cell by leaf cell, in a walk down its tree that always
# takes the nearest branch next, and the chains are cut from that list in
# equal lengths. Only the links between leaf cells then see skew, and those
# join leaves that are near in the tree. Each clock keeps chains of its own,
# so no link needs a lockup.
# The reset synchronizers' flops keep their asynchronous reset, so each is a
# plain flop behind an AO22 scan mux, and its chain enters at the mux's A2.
proc scan_mux {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match AO22* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc is_scan_flop {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return 1
  }
  return [expr {[string match DFF* $master] && [scan_mux $inst] ne "NULL"}]
}

proc scan_input {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [[scan_mux $inst] findITerm A2]
}

proc nearest {insts} {
  lassign $::scan_cursor x0 y0
  set best 0
  set best_distance inf
  set index 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc nearest_first {insts} {
  set ordered {}
  while {[llength $insts]} {
    set best [nearest $insts]
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    set ::scan_cursor [$inst getLocation]
    lappend ordered $inst
  }
  return $ordered
}

proc tree_walk {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master] && $pin in {A CLK}} {
      lappend branches $inst
    }
  }
  lappend ::scan_order {*}[nearest_first $flops]
  while {[llength $branches]} {
    set best [nearest $branches]
    set inst [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    # The tree builder's dummy loads drive no net.
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      tree_walk [$output getNet]
    }
  }
}

# The net that a scan port feeds, past its port buffer, and the input pin
# that drives a scan output port.
proc scan_head {block number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    return [[$buffer getFirstOutput] getNet]
  }
  return $net
}

proc scan_tail {block number} {
  set driver [[[$block findBTerm "scan_out\[$number\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$number\] has no port buffer"
  }
  return [[$driver getInst] findITerm A]
}

# A buffer or inverter left driving nothing goes, with its net and any
# upstream buffer that it alone loaded. Nets are passed by name, since one
# sweep can remove a net that is still listed for another.
proc sweep_dead {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return 0
    }
    lappend drivers $inst
  }
  if {![llength $drivers]} {
    return 0
  }
  set upstream {}
  foreach inst $drivers {
    lappend upstream [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  set removed [llength $drivers]
  foreach input [lsort -unique $upstream] {
    incr removed [sweep_dead $block $input]
  }
  return $removed
}

proc link_length {insts} {
  set total 0
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set old_nets {}
set placed {}
set removed 0
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] clock numbers
  lassign [split $numbers -] first last
  if {$last eq ""} {
    set last $first
  }
  set count [expr {$last - $first + 1}]
  set box [[$block findBTerm "scan_in\[$first\]"] getBBox]
  set scan_cursor [list [$box xMin] [$box yMin]]
  set scan_order {}
  tree_walk [[$block findBTerm $clock] getNet]
  foreach inst $scan_order {
    if {[dict exists $placed [$inst getName]]} {
      error "[$inst getName] is reached twice from $clock"
    }
    dict set placed [$inst getName] $clock
  }

  set lengths {}
  set crossings 0
  set wire 0
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$first + $index}]
    set total [llength $scan_order]
    set members [lrange $scan_order [expr {$total * $index / $count}] [expr {$total * ($index + 1) / $count - 1}]]
    if {![llength $members]} {
      error "chain $number on $clock is empty"
    }

    # A chain must not end on a synchronizer's first stage, which would then
    # drive a scan output. Both stages are kept from the end, by name.
    if {[regexp {sync|meta} [[lindex $members end] getName]]} {
      for {set spare [expr {[llength $members] - 2}]} {$spare >= 0} {incr spare -1} {
        if {![regexp {sync|meta} [[lindex $members $spare] getName]]} {
          break
        }
      }
      set members [concat [lreplace $members $spare $spare] [list [lindex $members $spare]]]
    }

    set previous [scan_head $block $number]
    foreach inst $members {
      set input [scan_input $inst]
      set old [$input getNet]
      if {$old ne $previous} {
        if {$old ne "NULL"} {
          $input disconnect
          lappend old_nets [$old getName]
        }
        $input connect $previous
      }
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        $output connect $previous
      }
    }
    set tail [scan_tail $block $number]
    if {[$tail getNet] ne $previous} {
      lappend old_nets [[$tail getNet] getName]
      $tail disconnect
      $tail connect $previous
    }

    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr crossings
      }
    }
    set wire [expr {$wire + [link_length $members]}]
    lappend lengths $number:[llength $members]
  }
  lappend stage_notes [format "scan chains on %-7s %s" $clock [join $lengths " "]]
  lappend stage_notes [format "  %d links between leaf cells, %.0f um between flops" $crossings [expr {$wire / double($units)}]]
}
if {[dict size $placed] != $scan_flops} {
  error "the chains hold [dict size $placed] of $scan_flops scan flops"
}
foreach net [lsort -unique $old_nets] {
  incr removed [sweep_dead $block $net]
}
lappend stage_notes [format "  %d buffers of the old links removed" $removed]

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at FF and setup at SS in one
# pass. Hold gets a margin, because the block is timed a little worse inside
# the top than alone.
read_constraints_on_tree $::env(SDC_FUNC)
estimate_parasitics -placement
# Setup repair is held to the five passes of placement, which took the
# placed top about three minutes; the remaining misses are left to the RTL.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5

# Setup repair strings rebuffer cells in series, each driving only the next
# (ten deep and 140 ps on a state register of the issue point in run top-18).
# Every rebuffer whose one load is another rebuffer is taken out again.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
lappend stage_notes [format "rebuffer cells in series removed %d" [llength $chained]]
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
# Setup repair removes wire buffers on nets that show no slew, which left the
# scan wire to pipe 0 at 466 um, so long wires are split once more. The test
# enables of the gate copies are constant under the SDC, so repair sees their
# slew only with the case analysis lifted. On run top-19's routes one such net
# (55 gate copies of u_us_parse over 357 um) reached 429 ps against 320 after
# meeting the limit on the placement estimate, so slew is repaired here with a
# margin of 30%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 150 -slew_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The through bus's first stage met hold by about 10 ps after the tree of run
# top-19 and missed it by 49 ps at SS on the routes, where its column's clock
# arrives later than the tree estimated (design review R25). With 60 ps more
# for those inputs, run top-21 met it there, and the header streams' input
# registers missed by 23 ps instead, the first flops of the chains behind
# scan_in by 18 ps. Hold is repaired against a copy of the
# constraints in which each section's minimum input delay is lowered by its
# margin, and the real constraints are read again after it. Setup keeps the
# real budget, since only the minimum delays change.
set input_hold_margins {
  "HEADER STREAMS" 45
  "THROUGH BUS"    60
  "SCAN"           30
}
set stream [open $::env(SDC_FUNC)]
set lines [split [read $stream] \n]
close $stream
set section ""
set lowered {}
set copy {}
foreach line $lines {
  if {[regexp {^# (.+)$} $line -> title] && [dict exists $input_hold_margins $title]} {
    set section $title
  }
  if {$section ne "" && [regexp {^(set_input_delay \{\*\}\$outside -min) 0 (\$inputs|\[get_ports \$inputs\])$} $line -> head tail]} {
    set line "$head -[dict get $input_hold_margins $section] $tail"
    lappend lowered $section
    set section ""
  }
  lappend copy $line
}
if {[lsort $lowered] ne [lsort [dict keys $input_hold_margins]]} {
  error "lowered the minimum input delays of {$lowered} in $::env(SDC_FUNC), expected {[dict keys $input_hold_margins]}"
}

# The bitmap SRAM's address met hold here and missed it by 5.1 ps at FF on
# run top-28's routes, where the ECO stage's threshold swaps did not reach it.
# The SRAMs' clock pins get 20 ps more hold uncertainty in the copy.
set sram_hold_margin 20
set hold_uncertainty [lsearch -inline -regexp $copy {^set_clock_uncertainty -hold \d+ \[all_clocks\]$}]
if {$hold_uncertainty eq ""} {
  error "no hold uncertainty for all clocks in $::env(SDC_FUNC)"
}
set sram_uncertainty [expr {[lindex $hold_uncertainty 2] + $sram_hold_margin}]
lappend copy "set_clock_uncertainty -hold $sram_uncertainty \[get_pins {[lmap pin [clock_pins_of $::env(MACRO_NAMES)] {get_full_name $pin}]}\]"

# Flat timing of run top-36 missed hold by 1.9 ps at FF from a pipe's output
# register straight into a top register, where timing by the pipe's views read
# +8.0 ps. The registers that capture pipe outputs, found from the pipes'
# output pins through at most four cells, get 10 ps more hold uncertainty in
# the copy.
set pipe_hold_margin 10
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PIPE)} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
set captured {}
for {set level 0} {$level < 5 && [llength $frontier]} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set captured [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier [lsort -unique $next]
}
set capture_clocks {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == CLK"] {
  if {[dict exists $captured [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend capture_clocks $pin
  }
}
if {![llength $capture_clocks]} {
  error "no register captures a pipe output"
}
lappend stage_notes [format "registers capturing pipe outputs, hold margin %d ps: %d" $pipe_hold_margin [llength $capture_clocks]]
set pipe_uncertainty [expr {[lindex $hold_uncertainty 2] + $pipe_hold_margin}]
lappend copy "set_clock_uncertainty -hold $pipe_uncertainty \[get_pins {[lmap pin $capture_clocks {get_full_name $pin}]}\]"
set hold_sdc $::env(LEVEL_DIR)/cts_hold.sdc
set stream [open $hold_sdc w]
puts -nonewline $stream [join $copy \n]
close $stream
read_constraints_on_tree $hold_sdc
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_constraints_on_tree $::env(SDC_FUNC)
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

set gated_registers {}
set free_registers {}
foreach pin $register_pins {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gated_registers $pin
  } else {
    lappend free_registers $pin
  }
}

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
  lappend stage_notes [skew_note "behind clock gates" $gated_registers $corner]
  lappend stage_notes [skew_note "free registers" $free_registers $corner]
}

source $::env(FLOW_DIR)/report_corners.tcl
