# CLOCK SPLITS AND ROUTER VIOLATIONS ON THE FINISHED DATABASE
# The fill comes out, each leaf net of the split plan gets a copy of its
# driver for the half of its loads named there, and the copies are legalized
# with every other cell locked. The global router makes guides for the nets
# that changed, and the signal nets that the router's last violations name
# lose their wires. The detailed router then routes what has no wires.
source $::env(FLOW_DIR)/open_corners.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set stage_notes {}

remove_fillers

proc find_iterm {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "split plan names an unknown cell: $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "split plan names an unknown pin: $inst_name/$pin_name"
  }
  return $iterm
}

# CLOCK SPLITS
global_route -start_incremental
set copies {}
set stream [open $::env(SPLIT_PLAN)]
set plan [split [string trimright [read $stream]] \n]
close $stream
foreach line $plan {
  if {$line eq ""} {
    continue
  }
  lassign $line net_name driver_name x y loads
  set net [$block findNet $net_name]
  set driver [$block findInst $driver_name]
  if {$net eq "NULL" || $driver eq "NULL"} {
    error "split plan names an unknown net or cell: $net_name, $driver_name"
  }
  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master "${driver_name}_split"]
  if {$copy eq "NULL"} {
    error "could not create a copy of $driver_name"
  }
  set output ""
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [$mterm getName]
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  if {$output eq ""} {
    error "$driver_name has no output pin"
  }
  set copy_net [odb::dbNet_create $block "${net_name}_split"]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm $output] connect $copy_net
  foreach load $loads {
    set iterm [find_iterm $block {*}$load]
    if {[$iterm getNet] ne $net} {
      error "split plan: $load is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setOrient [$driver getOrient]
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $copies $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lappend stage_notes [format "clock leaf nets split    %4d (plan at %s ps)" [llength $copies] $::env(MEND_CLOCK_SLEW)]
global_route -end_incremental

# ROUTER VIOLATIONS
# The report of the last detailed route that wrote this database: the ECO
# stage's, if it routed the design again, else the route stage's.
set notes [open $::env(LEVEL_DIR)/eco_notes.txt]
set rerouted [regexp {design routed again} [read $notes]]
close $notes
set drc_report $::env(LEVEL_DIR)/[expr {$rerouted ? "eco_drc.rpt" : "route_drc.rpt"}]
set stream [open $drc_report]
set text [read $stream]
close $stream
set ripped {}
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$drc_report names an unknown net: $name"
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set ripped $name $net
      }
    }
  }
}
dict for {name net} $ripped {
  odb::dbWire_destroy [$net getWire]
}
lappend stage_notes [format "nets in router violations routed again: %d (%s)" [dict size $ripped] [join [dict keys $ripped] {, }]]

# DETAILED ROUTE
# An ECO route can stop with DRT-1231 on a pin of a net that kept its wires.
# That net then loses its wires too, and the route is run again.
set_thread_count $::env(ROUTE_THREADS)
set attempts 0
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(LEVEL_DIR)/reroute_drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempts >= 3} {
    error "detailed route failed on attempt $attempts: $message"
  }
  foreach {- pin_name} $pins {
    set cut [string last / $pin_name]
    set iterm [find_iterm $block [string range $pin_name 0 [expr {$cut - 1}]] [string range $pin_name [expr {$cut + 1}] end]]
    if {[$iterm getNet] eq "NULL"} {
      error "detailed route: no net for pin $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend stage_notes "DRT-1231 on $pin_name: net [$net getName] routed again"
  }
}
set_thread_count $::env(THREADS)
set violations [drt::detailed_route_num_drvs]
lappend stage_notes [format "router violations        %4d after %d detailed route(s)" $violations $attempts]

global_connect
write_db $::env(LEVEL_DIR)/reroute.odb
extract_corners $::env(LEVEL_DIR)/reroute.spef

set stream [open $::env(LEVEL_DIR)/reroute_notes.txt a]
puts $stream [join $stage_notes \n]
close $stream
