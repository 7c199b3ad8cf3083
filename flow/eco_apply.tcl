source $::env(FLOW_DIR)/open_corners.tcl
read_constraints_on_tree $::env(SDC_FUNC)
set block [ord::get_db_block]
set stage_notes {}
set notes [open $::env(LEVEL_DIR)/eco_notes.txt]
foreach line [split [string trimright [read $notes]] \n] {
  lappend stage_notes $line
}
close $notes

proc routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set routed [$net getName] [$wire length]
    }
  }
  return $routed
}

# SWAPS
# Without the global router in this session, a swap leaves every wire in place.
set before [routed_nets $block]
set swaps 0
set list [open $::env(LEVEL_DIR)/eco_swaps.txt]
foreach line [split [string trimright [read $list]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set target [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "swap list names an unknown cell or master: $line"
  }
  if {![$inst swapMaster $target]} {
    error "swapMaster refused $line"
  }
  incr swaps
}
close $list
lappend stage_notes [format "threshold swaps applied  %4d" $swaps]

# ROUTING KEPT
set after [routed_nets $block]
set lost 0
dict for {name length} $before {
  if {![dict exists $after $name] || [dict get $after $name] != $length} {
    incr lost
  }
}
if {$lost} {
  error "$lost nets lost or changed wires in the swaps"
}

global_connect
write_db $::env(LEVEL_DIR)/eco.odb

# REPORTS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/route.spef
}
source $::env(FLOW_DIR)/report_corners.tcl
