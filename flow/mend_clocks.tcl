# CLOCK SLEW AT ONE CORNER
# Reads a routed database with its extracted parasitics at the one corner in
# CORNERS, and lists every register clock pin whose slew exceeds
# MEND_CLOCK_SLEW (ps). With SPLIT_PLAN set, it also writes the split of each
# leaf net that has such a pin: the net's loads are cut in two at the median
# along the longer side of their box, the driver keeps the half nearer to it,
# and a copy of the driver is to stand at the centre of the other half.
source $::env(FLOW_DIR)/open_corners.tcl
read_spef -corner $::env(CORNERS) $::env(SPEF)
read_constraints_on_tree $::env(SDC_FUNC)
set block [ord::get_db_block]
set limit $::env(MEND_CLOCK_SLEW)

set pins 0
set over {}
set nets {}
foreach pin [all_registers -clock_pins] {
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
}
if {$pins == 0} {
  error "no register clock pins found"
}
set over [lsort -real -decreasing -index 1 $over]
set worst [expr {[llength $over] ? [lindex $over 0 1] : 0}]
puts [format "clock slew at %s: %d of %d register clock pins over %.1f ps, on %d nets" \
  $::env(CORNERS) [llength $over] $pins $limit [dict size $nets]]
foreach entry [lrange $over 0 19] {
  puts [format "  %-60s %6.1f ps" {*}$entry]
}
if {[info exists ::env(SLEW_NOTE)]} {
  set stream [open $::env(SLEW_NOTE) a]
  puts $stream [format "%s: clock slew at %s, %d of %d register clock pins over %.1f ps on %d nets%s" \
    $::env(SLEW_WHEN) $::env(CORNERS) [llength $over] $pins $limit [dict size $nets] \
    [expr {[llength $over] ? [format ", worst %.1f ps on %s" $worst [lindex $over 0 0]] : ""}]]
  close $stream
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc write_split_plan {path nets} {
  set stream [open $path w]
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![string match ICG* [$master getName]] && ![string match BUF* [$master getName]]} {
      error "clock net $name is driven by [$master getName], which this stage does not copy"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
        lappend loads [concat [list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] [centre $iterm]]
      }
    }
    if {[llength $loads] < 4} {
      error "clock net $name has only [llength $loads] loads to split"
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [centre $driver] dx dy
    set mean_low [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
    set mean_high [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
    set here [expr {$axis == 1 ? $dx : $dy}]
    set moved [expr {abs($here - $mean_low) <= abs($here - $mean_high) ? $high : $low}]
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
    puts $stream [list $name [[$driver getInst] getName] $cx $cy [lmap load $moved {lindex $load 0}]]
  }
  close $stream
  puts "split plan: [dict size $nets] nets written to $path"
}
# The drivers of those leaves, for the mend stage's slew swaps.
if {[info exists ::env(SLEW_DRIVERS)]} {
  set stream [open $::env(SLEW_DRIVERS) w]
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    puts $stream [[$driver getInst] getName]
  }
  close $stream
}
if {[info exists ::env(SPLIT_PLAN)]} {
  write_split_plan $::env(SPLIT_PLAN) $nets
}
