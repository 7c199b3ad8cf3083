# THRESHOLD SWAPS ON THE FINISHED DATABASE
# Timing is read on the extracted routes of the final stage, with the slow
# and the fast corner loaded. A swap of flavour keeps a cell's outline and
# pins, so the wires and the fill stand as they are.
source $::env(FLOW_DIR)/open_corners.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
read_constraints_on_tree $::env(SDC_FUNC)
set block [ord::get_db_block]

set stage_notes {}
set stream [open $::env(LEVEL_DIR)/mend_notes.txt]
foreach line [split [string trimright [read $stream]] \n] {
  lappend stage_notes $line
}
close $stream

proc note_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend ::stage_notes [format "%s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
note_slack "final database"

# A cell of the clock network keeps its flavour: clock gates, and every cell
# that drives a clock net.
proc data_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The worst hold slack at the data pins of a cell, over both corners.
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SETUP
# Each cell of a path that misses MEND_SETUP_MARGIN at SS, from the launching
# register's output to the capturing register, moves to SLVT. A swap is taken
# back if it leaves any data pin of the cell under MEND_HOLD_MARGIN of hold
# slack at either corner, scan paths included, and that cell is not tried
# again.
set swapped {}
set refused {}
for {set round 0} {$round < 6} {incr round} {
  set picks {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(MEND_SETUP_MARGIN) \
                      -group_path_count 2000 -endpoint_path_count 1 -scenes ss] {
    set cells {}
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend cells [$iterm getInst]
    }
    foreach inst [lsort -unique $cells] {
      set name [$inst getName]
      if {[dict exists $refused $name] || ![data_cell $inst]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
        dict set picks $name [list $inst [$inst getMaster] "${stem}SL"]
      }
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name pick} $picks {
    lassign $pick inst old new
    set target [[ord::get_db] findMaster $new]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
      dict set refused $name 1
      continue
    }
  }
  # Scan paths count too: the case analysis on the test inputs is lifted
  # while hold is read, as in the route stage's slew repair.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set holds {}
  dict for {name pick} $picks {
    if {![dict exists $refused $name]} {
      dict set holds $name [hold_slack [lindex $pick 0]]
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  dict for {name pick} $picks {
    lassign $pick inst old new
    if {[dict exists $refused $name]} {
      continue
    }
    if {[dict get $holds $name] < $::env(MEND_HOLD_MARGIN)} {
      $inst swapMaster $old
      dict set refused $name 1
      dict unset swapped $name
    } else {
      dict set swapped $name $new
    }
  }
}
lappend stage_notes [format "threshold swaps for setup %4d (%d refused for hold or no faster flavour)" \
  [dict size $swapped] [dict size $refused]]

# HOLD
# As in the ECO stage: the last data cell ahead of each endpoint under
# MEND_HOLD_MARGIN at FF moves to the next slower flavour, if its worst setup
# slack keeps 30 ps.
set slower {SL L L R}
set hold_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set picks {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(MEND_HOLD_MARGIN) \
                      -group_path_count 2000 -endpoint_path_count 1 -scenes ff] {
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        break
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]] || ![data_cell $inst]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavour]} {
        continue
      }
      if {[get_property $pin slack_max] < 30} {
        continue
      }
      dict set picks [$inst getName] [list $inst "${stem}[dict get $slower $flavour]"]
      break
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name pick} $picks {
    lassign $pick inst new
    set target [[ord::get_db] findMaster $new]
    if {$target ne "NULL" && [$inst swapMaster $target]} {
      incr hold_swaps
    }
  }
}
lappend stage_notes [format "threshold swaps for hold  %4d" $hold_swaps]
note_slack "after swaps"

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
check_placement -verbose
write_db $::env(LEVEL_DIR)/mend.odb
write_def $::env(LEVEL_DIR)/mend.def
write_verilog $::env(LEVEL_DIR)/mend.v

# REPORTS
extract_corners $::env(LEVEL_DIR)/mend.spef
source $::env(FLOW_DIR)/report_corners.tcl
