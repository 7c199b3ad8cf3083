source $::env(FLOW_DIR)/open_corners.tcl
read_constraints_on_tree $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set stage_notes {}

# GLOBAL ROUTE
# A share of each layer is kept back for the detailed router. The platform
# keeps a quarter; on the pipe that left 688 overflows after five passes, all
# where the channels meet the common logic, and 0.15 left 45.
# ROUTE_ADJUSTMENT is one share for every layer, or pairs of layer and share.
if {[llength $::env(ROUTE_ADJUSTMENT)] == 1} {
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
} else {
  foreach {layer share} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
  }
}
# Congestion is allowed here only so that the overflow can be counted and
# reported; any overflow stops the stage.
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/route_congestion.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+[-\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> resource demand horizontal vertical overflow]} {
  error "no overflow total in the global router's report"
}
lappend stage_notes [format "global route overflow %6d (worst edge %d horizontal, %d vertical)" $overflow $horizontal $vertical]
if {$overflow > 0} {
  set report [open $::env(LEVEL_DIR)/route.rpt w]
  puts $report "$::env(LEVEL) route stopped at global route"
  puts $report [lindex $stage_notes 0]
  close $report
  error "global route left $overflow overflow, see $::env(LEVEL_DIR)/route_congestion.rpt"
}

proc note_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend ::stage_notes [format "%s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
estimate_parasitics -global_routing
note_slack "at global route"

# REPAIR ON GLOBAL ROUTES
# The tree's placement estimate missed the routed delay of the long nets to
# the SRAM pins by about 120 ps on the pipe (run route-5), so timing is
# repaired again on the global routes before the detailed route.
proc repair_on_routes {congestion_report} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  # Slew was repaired only ahead of the timing repairs, which add and resize
  # cells on the same nets: in run pipe-6, 40 pins ended over the 320 ps
  # limit on extracted wires (the scan hop from p1_request[125] at 425 ps,
  # most others at 321 to 345 ps). Slew is repaired once more after them,
  # with a margin of 10% for the detailed route's detours.
  repair_design -slew_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/$congestion_report
  global_connect
  estimate_parasitics -global_routing
}
if {$::env(REPAIR_ON_ROUTES)} {
  repair_design
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  repair_on_routes route_congestion_repair.rpt
  note_slack "after first repair on global routes"

  # Rerouting the legalized buffers also rips up and detours nets whose pins
  # did not move, clock nets among them. On the pipe this cost 359 ps of setup
  # and up to 66 ps of hold (run pipe-4), so timing is repaired once more on
  # the new routes. That gave +8.5 ps of setup at SS and +9.5 ps of hold at FF
  # at global route, for 858 buffers against 523.
  repair_on_routes route_congestion_repair_2.rpt
  note_slack "after repair on global routes"
} else {
  # Without timing repair here, slew was last repaired on the tree's placement
  # estimate. On run top-28's routes one reverse-map select net (70 loads
  # over 44 um, 28 fF of wire) reached 356 ps at its loads against 320, which
  # the ECO stage cannot mend by swaps. Slew alone is repaired on the global
  # routes, with twice the pipe's margin, since the top keeps half of M2 and
  # M3 back and its long nets detour more. The case analysis on the test
  # inputs is lifted for it, as in the tree stage: on run top-29 the test
  # enable of 55 gate copies in u_us_parse (348 um of wire) reached 497 ps at
  # SS on the routes, and was left unrepaired here.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  global_route -start_incremental
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/route_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  note_slack "after slew repair on global routes"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so
# the check below is all that can be run.
check_antennas -report_file $::env(LEVEL_DIR)/route_antenna_global.rpt

# DETAILED ROUTE
# Run route-5 came clean after 30 passes. A later run hung inside pass 48 with two
# violations left, so the router stops at ROUTE_PASSES (40) and the count is reported.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
set_thread_count $::env(THREADS)
set violations [drt::detailed_route_num_drvs]
lappend stage_notes [format "router violations   %8d" $violations]

utl::teeStringBegin
check_antennas -report_file $::env(LEVEL_DIR)/route_antenna.rpt
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $log -> antenna_nets]} {
  error "no antenna count in check_antennas' report"
}
lappend stage_notes [format "antenna violations  %8d nets" $antenna_nets]

global_connect
write_db $::env(LEVEL_DIR)/route.odb

# REPORTS
extract_corners $::env(LEVEL_DIR)/route.spef
source $::env(FLOW_DIR)/report_corners.tcl
