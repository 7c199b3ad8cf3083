source $::env(FLOW_DIR)/open_corners.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
foreach path $::env(SDC_FILES) {
  read_constraints_on_tree $path
}

write_sdc -no_timestamp $::env(OUTPUT_SDC)

# Each corner reads the SRAM views again as libraries of their own, so every
# SRAM derate is written once a corner. The repeats are dropped.
set stream [open $::env(OUTPUT_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept {}
set seen {}
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set stream [open $::env(OUTPUT_SDC) w]
puts -nonewline $stream [join $kept \n]
close $stream

# SRAM CONES
if {[info exists ::env(CONES)]} {
  source $::env(FLOW_DIR)/handoff_cones.tcl
  write_port_cones $::env(CONES) $::env(MACRO_NAMES)
}
