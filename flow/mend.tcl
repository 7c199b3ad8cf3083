# THRESHOLD SWAPS ON THE FINISHED DATABASE
# Timing is read on the extracted routes of the final stage, with the slow,
# typical and fast corners loaded (typical for the clock slew limit). A swap
# of flavour keeps a cell's outline and pins, so the wires and the fill stand
# as they are.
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
      if {[dict exists $refused $name] || ![data_cell $inst] || [$inst isDoNotTouch]} {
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

# USEFUL SKEW
# An endpoint that still misses MEND_SETUP_MARGIN at SS after the swaps can
# take its clock later. A cell on its register's clock path moves to the next
# slower flavour, which keeps its outline and pins, so the wires stand: first
# the cell that drives the register's clock leaf, and in later rounds the
# cells above it, up to three levels. A cell qualifies only if everything
# below it on the tree is registers, clock gates, clock cells and the tree's
# dummy loads, with at most 64 registers, and none of them on a path from
# an input or to an output, whose clock arrivals the port budgets and the
# port skew limit count from the mean. A swap stands only if, over the
# registers and clock gates below the cell, the worst setup slack at SS
# rises, no path that they launch falls under MEND_SETUP_MARGIN (or under its
# slack before, if that was less), every data pin keeps MEND_HOLD_MARGIN of
# hold at every corner, scan paths included, and every register clock pin
# stays within MEND_CLOCK_SLEW at TT. The swaps of a round are judged
# together, and those that fail are taken back until all that remain stand.
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
# Each search ends the paths of the one before, so each is read at once.
proc note_port_registers {path_ends} {
  foreach path_end $path_ends {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set ::port_registers [[$iterm getInst] getName] 1
      }
    }
  }
}
set port_registers {}
note_port_registers [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
note_port_registers [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {[dict size $port_registers] == 0} {
  error "no registers found on port paths"
}
set slower_clock {SL L L R}
set skew_levels 3
set skew_registers 64

# The registers and clock gates below a clock cell, as {registers gates},
# or "" if anything else hangs below it.
proc clock_subtree {cell {ports 0}} {
  set registers {}
  set gates {}
  set stack [list $cell]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set below [$load getInst]
        if {[dict exists $::registers [$below getName]]} {
          if {[[$load getMTerm] getName] ne "CLK" || (!$ports && [dict exists $::port_registers [$below getName]])} {
            return ""
          }
          lappend registers $below
          continue
        }
        if {[[$below getMaster] isBlock]} {
          return ""
        }
        # The tree's dummy loads are cells whose output drives nothing.
        set drives 0
        foreach other [$below getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
            set drives 1
          }
        }
        if {!$drives} {
          continue
        }
        if {[string match ICG* [[$below getMaster] getName]]} {
          lappend gates $below
        } elseif {[[$load getNet] getSigType] ne "CLOCK"} {
          return ""
        }
        lappend stack $below
      }
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > $::skew_registers} {
    return ""
  }
  return [list [lsort -unique $registers] [lsort -unique $gates]]
}

# The cells on the clock path of an endpoint's register, leaf driver first,
# up to skew_levels of them.
proc clock_path_cells {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $::registers [[$iterm getInst] getName]]} {
    return {}
  }
  set input [[$iterm getInst] findITerm CLK]
  set cells {}
  while {[llength $cells] < $::skew_levels && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $cells
}

# The worst setup slack into and out of the registers and gates below a cell.
proc subtree_setup {subtree} {
  set into 1e9
  set from 1e9
  foreach inst [concat {*}$subtree] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set from [expr {min($from, $slack)}]
      } else {
        set into [expr {min($into, $slack)}]
      }
    }
  }
  return [list $into $from]
}

proc subtree_hold {subtree} {
  set worst 1e9
  foreach inst [concat {*}$subtree] {
    set worst [expr {min($worst, [hold_slack $inst])}]
  }
  return $worst
}

# The worst slew at TT over the register clock pins below a cell
# (report_slews prints "pin ^ min:max v min:max").
proc subtree_slew {subtree} {
  set worst 0
  foreach inst [lindex $subtree 0] {
    sta::redirect_string_begin
    report_slews -scenes tt [get_pins [$inst getName]/CLK]
    set text [sta::redirect_string_end]
    if {![regexp {\^\s+[-\d.]+:([-\d.]+)\s+v\s+[-\d.]+:([-\d.]+)} $text -> rise fall]} {
      error "unread slew report for [$inst getName]/CLK: $text"
    }
    set worst [expr {max($worst, $rise, $fall)}]
  }
  return $worst
}

# The tree stage holds its own clock cells dont_touch, against the repairs;
# that is lifted for the swap of flavour alone.
proc swap_clock_cell {cell master} {
  set held [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set done [$cell swapMaster $master]
  $cell setDoNotTouch $held
  return $done
}

set skewed {}
set skew_refused {}
for {set level 0} {$level < $skew_levels} {incr level} {
  # The endpoints are read first: reading slack ends the paths found.
  set endpoints [lmap path_end [find_timing_paths -path_delay max -slack_max $::env(MEND_SETUP_MARGIN) \
                                  -group_path_count 2000 -endpoint_path_count 1 -scenes ss] {
    get_property $path_end endpoint
  }]
  set picks {}
  foreach endpoint $endpoints {
    foreach cell [clock_path_cells $endpoint] {
      set name [$cell getName]
      if {[dict exists $skew_refused $name] || [dict exists $picks $name]} {
        break
      }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$cell getMaster] getName] -> stem flavour]} {
        continue
      }
      set subtree [clock_subtree $cell]
      if {$subtree eq ""} {
        dict set skew_refused $name 1
        break
      }
      dict set picks $name [list $cell [$cell getMaster] "${stem}[dict get $slower_clock $flavour]" \
        $subtree [subtree_setup $subtree]]
      break
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name pick} $picks {
    lassign $pick cell old new
    set target [[ord::get_db] findMaster $new]
    if {$target eq "NULL" || ![swap_clock_cell $cell $target]} {
      dict unset picks $name
      dict set skew_refused $name 1
    }
  }
  for {set round 0} {$round < 8 && [dict size $picks]} {incr round} {
    set refuse {}
    dict for {name pick} $picks {
      lassign $pick cell old new subtree before
      lassign $before into from
      lassign [subtree_setup $subtree] into_now from_now
      if {min($into_now, $from_now) <= min($into, $from) || $from_now < min($from, $::env(MEND_SETUP_MARGIN))
          || [subtree_slew $subtree] > $::env(MEND_CLOCK_SLEW)} {
        dict set refuse $name 1
      }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    dict for {name pick} $picks {
      if {![dict exists $refuse $name] && [subtree_hold [lindex $pick 3]] < $::env(MEND_HOLD_MARGIN)} {
        dict set refuse $name 1
      }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {[dict size $refuse] == 0} {
      break
    }
    dict for {name dummy} $refuse {
      lassign [dict get $picks $name] cell old
      swap_clock_cell $cell $old
      dict unset picks $name
      dict set skew_refused $name 1
    }
  }
  # Swaps that have not settled in eight rounds are all taken back.
  if {$round == 8} {
    dict for {name pick} $picks {
      lassign $pick cell old
      swap_clock_cell $cell $old
      dict set skew_refused $name 1
    }
    lappend stage_notes "clock cell swaps of level [expr {$level + 1}] did not settle in 8 rounds and were taken back"
    set picks {}
  }
  dict for {name pick} $picks {
    lassign $pick cell old new subtree before
    lassign $before into from
    lassign [subtree_setup $subtree] into_now from_now
    dict set skewed $name [format "  %s %s to %s (%d registers, %d gates), worst setup into them %.1f to %.1f ps, from them %.1f to %.1f ps" \
      $name [$old getName] $new [llength [lindex $subtree 0]] [llength [lindex $subtree 1]] $into $into_now $from $from_now]
  }
}
lappend stage_notes [format "registers on port paths, left out of clock cell swaps: %d" [dict size $port_registers]]
lappend stage_notes [format "clock cell swaps for setup %4d (%d refused for setup, hold, clock slew or what hangs below)" \
  [dict size $skewed] [dict size $skew_refused]]
dict for {name line} $skewed {
  lappend stage_notes $line
}
note_slack "after clock cell swaps"

# CLOCK SLEW
# The driver of each leaf that has a register clock pin over MEND_CLOCK_SLEW
# at TT on the final database moves to the next faster flavour, up to SLVT.
# Its registers then take their clock earlier, so the swap stands only if
# the worst slew below it falls, setup into its registers keeps
# MEND_SETUP_MARGIN (or its slack before, if that was less), and hold into
# and out of them keeps MEND_HOLD_MARGIN (or its slack before) at every
# corner, scan paths included. Registers on port paths may take part here,
# since the earlier clock moves them by a few picoseconds at most.
proc launch_hold {subtree} {
  set pins {}
  foreach inst [lindex $subtree 0] {
    lappend pins [get_pins [$inst getName]/CLK]
  }
  set worst 1e9
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -from $pins -path_delay min -group_path_count 1 -scenes $corner] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

proc scan_hold {subtree} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set worst [expr {min([subtree_hold $subtree], [launch_hold $subtree])}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $worst
}

set faster_clock {R L L SL}
set slew_swaps {}
set stream [open $::env(SLEW_DRIVERS)]
set slew_drivers [split [string trim [read $stream]] \n]
close $stream
foreach name $slew_drivers {
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    error "clock slew: no cell $name"
  }
  set subtree [clock_subtree $cell 1]
  if {$subtree eq ""} {
    lappend stage_notes "clock slew: $name left, something other than registers and gates hangs below it"
    continue
  }
  set first [[$cell getMaster] getName]
  set slew [subtree_slew $subtree]
  set into [expr {min([lindex [subtree_setup $subtree] 0], $::env(MEND_SETUP_MARGIN))}]
  set hold [expr {min([scan_hold $subtree], $::env(MEND_HOLD_MARGIN))}]
  while {$slew > $::env(MEND_CLOCK_SLEW)
         && [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$cell getMaster] getName] -> stem flavour]} {
    set old [$cell getMaster]
    set target [[ord::get_db] findMaster "${stem}[dict get $faster_clock $flavour]"]
    if {$target eq "NULL" || ![swap_clock_cell $cell $target]} {
      break
    }
    set slew_now [subtree_slew $subtree]
    if {$slew_now >= $slew || [lindex [subtree_setup $subtree] 0] < $into
        || [scan_hold $subtree] < $hold} {
      swap_clock_cell $cell $old
      break
    }
    set slew $slew_now
  }
  if {[[$cell getMaster] getName] ne $first} {
    dict set slew_swaps $name [format "  %s %s to %s (%d registers), worst clock slew at tt %.1f ps" \
      $name $first [[$cell getMaster] getName] [llength [lindex $subtree 0]] $slew]
  } else {
    lappend stage_notes [format "clock slew: %s (%s) left at %.1f ps, a faster flavour fails a check or is not there" $name $first $slew]
  }
}
lappend stage_notes [format "clock cell swaps for slew %4d of %d leaf drivers" [dict size $slew_swaps] [llength $slew_drivers]]
dict for {name line} $slew_swaps {
  lappend stage_notes $line
}
note_slack "after clock slew swaps"

# HOLD
# As in the ECO stage: the last data cell ahead of each endpoint under
# MEND_HOLD_MARGIN at FF moves to the next slower flavour, if its worst setup
# slack keeps 30 ps.
set slower {SL L L R}
set hold_swaps 0
for {set round 0} {$round < 6} {incr round} {
  # The paths' pins are read first: reading slack ends the paths found.
  set paths [lmap path_end [find_timing_paths -path_delay min -slack_max $::env(MEND_HOLD_MARGIN) \
                              -group_path_count 2000 -endpoint_path_count 1 -scenes ff] {
    lreverse [lmap point [get_property $path_end points] {get_property $point pin}]
  }]
  set picks {}
  foreach path $paths {
    foreach pin $path {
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
      if {[dict exists $swapped [$inst getName]] || ![data_cell $inst] || [$inst isDoNotTouch]} {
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
