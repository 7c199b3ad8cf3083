source $::env(FLOW_DIR)/open_corners.tcl
read_spef $::env(SPEF)
read_constraints_on_tree $::env(SDC_FUNC)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(LEVEL) $::env(VIEW_LIB)

# SUPPLY PINS
# The grid gives each supply port pins on one layer only. The net's straps on
# each other layer of SUPPLY_LAYERS are made pins of this session's copy, so
# that the abstract offers every rail on both top layers.
if {[info exists ::env(VIEW_LEF)]} {
  set block [ord::get_db_block]
  foreach net_name $::env(SUPPLY_NETS) {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "supply net $net_name has no port"
    }
    set present {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr present [[$box getTechLayer] getName]
      }
    }
    foreach layer_name $::env(SUPPLY_LAYERS) {
      if {[dict exists $present $layer_name]} {
        puts "supply pins: $net_name has [dict get $present $layer_name] on $layer_name"
        continue
      }
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set added 0
      foreach wire [[$bterm getNet] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr added
        }
      }
      if {$added == 0} {
        error "supply net $net_name has no strap on $layer_name to make a pin of"
      }
      puts "supply pins: $net_name gets $added on $layer_name from its straps"
    }
  }

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # Every supply pin must come out with shapes on each of the layers.
  set stream [open $::env(VIEW_LEF)]
  set lef [read $stream]
  close $stream
  foreach net_name $::env(SUPPLY_NETS) {
    if {![regexp "\n *PIN $net_name\n(.*?)\n *END $net_name\n" $lef -> body]} {
      error "abstract: no pin $net_name in $::env(VIEW_LEF)"
    }
    if {![regexp {USE (POWER|GROUND)} $body]} {
      error "abstract: pin $net_name is not a supply pin"
    }
    foreach layer_name $::env(SUPPLY_LAYERS) {
      if {![regexp "LAYER $layer_name ;" $body]} {
        error "abstract: pin $net_name has no shape on $layer_name"
      }
    }
    puts "abstract: $net_name on [join $::env(SUPPLY_LAYERS) { and }]"
  }
}

# CORRELATION FIGURES
# For the worst stream ports by slack, the quantity that the view holds is
# measured on the worst path of each transition: for an input its setup or
# hold margin against the clock pin, for an output its clock-to-output delay
# from the launching edge. The view is written with the SDC's derates set
# aside, so each figure is taken with them and again without.
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc input_margin {port transition side} {
  set ends [find_timing_paths -${transition}_from $port -path_delay $side]
  if {![llength $ends]} {
    return "-"
  }
  set end [lindex $ends 0]
  set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  if {$side eq "max"} {
    return [ps [expr {$data - [$end target_clk_delay] + [$end margin]}]]
  }
  return [ps [expr {[$end target_clk_delay] - $data + [$end margin]}]]
}

# Paths from input ports are passed over, as the view's clocked arcs leave
# them out. The launching clock and edge are read from the start's path tag.
proc output_delay {port transition side} {
  foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
    set start [[$end path] start_path]
    if {[[$start pin] is_top_level_port]} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock mark]} {
      error "no launching clock in the path tag '[$start tag]'"
    }
    set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    return [ps [expr {[$end data_arrival_time] - $edge}]]
  }
  return "-"
}

# The first COUNT ports of the worst paths, each with the slack of its worst path.
proc worst_ports {direction ports side count} {
  set found {}
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$end path] start_path] pin]
    if {$direction eq "input"} {
      set pin $start
    } else {
      if {[$start is_top_level_port]} continue
      set pin [$end pin]
    }
    set name [get_full_name $pin]
    if {![dict exists $found $name]} {
      dict set found $name [ps [$end slack]]
    }
    if {[dict size $found] == $count} break
  }
  return $found
}

set count $::env(CORRELATED_PORTS)
set inputs [get_ports -filter "direction == input" $::env(STREAM_PORTS)]
set outputs [get_ports -filter "direction == output" $::env(STREAM_PORTS)]
set kinds {
  setup input max input_margin
  hold input min input_margin
  clock_to_out_max output max output_delay
  clock_to_out_min output min output_delay
}
set rows {}
foreach {kind direction side measure} $kinds {
  set ports [expr {$direction eq "input" ? $inputs : $outputs}]
  dict for {name slack} [worst_ports $direction $ports $side $count] {
    foreach transition {rise fall} {
      set derated [$measure [get_ports $name] $transition $side]
      lappend rows [list $kind $name $transition $direction $side $measure $slack $derated]
    }
  }
}

unset_timing_derate
set stream [open $::env(FIGURES) w]
puts $stream "# kind port transition slack derated plain load"
foreach row $rows {
  lassign $row kind name transition direction side measure slack derated
  set port [get_ports $name]
  set load 0
  if {$direction eq "output"} {
    set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }
  puts $stream "$kind $name $transition $slack $derated [$measure $port $transition $side] $load"
}
close $stream
puts "correlation: [llength $rows] figures written to $::env(FIGURES)"

# SRAM CONES
if {[info exists ::env(CONES)]} {
  source $::env(FLOW_DIR)/handoff_cones.tcl
  write_port_cones $::env(CONES) $::env(CONE_MACROS)
}
