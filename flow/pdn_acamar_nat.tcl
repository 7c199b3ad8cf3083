set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/floorplan.odb

# SUPPLIES
# Pipes 2 and 3 take their VDD pins from the switchable rail. A pin keeps the
# first rule that matches it, so that rule comes first.
add_global_connection -net VDD_PIPE -inst_pattern {^u_pipe[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PIPE

# CORE GRID
# Rails on M1 and M2 joined straight to M7 straps, and M8 and M9 above for the
# bumps. M8 and M9 are thin in ASAP7 (about 0.4 ohm a square), and with 1.6 um
# straps 20 um apart the top alone dropped 3.7% of VDD_PIPE from its five bumps
# a pipe. Straps of 1.8 um, 8 um apart, with M7 at 4.32 um over the pipes, gave
# 0.9% on that outline, and on the final outline 1.95% of VSS at the east
# pipes' centres (run top-28, against the top's share of 1.8%). Nearly all of
# it is the pipes' own current spreading through M8 and M9: with the pipes and
# SRAMs as the only loads the same grid read 13.7 mV there, and 9.9 mV with
# the M8 and M9 pairs 5.6 um apart. The pairs are 6.0 um apart, which keeps
# the deck's 1 um spacing between long M8 or M9 edges with 0.2 um to spare.
# M7 stays at 10.8 um over the spine, whose buses need that layer.
# The pdngen via arrays break the deck's cut spacing on V6 and V8 unless they
# are given a cut pitch (0.078 and 0.114 um), in the macro grids too. The
# straps stay under 1.805 um, above which M8 wants two cuts from each side.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch $::env(SPINE_STRAP_PITCH) -offset $::env(SPINE_STRAP_OFFSET) -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PIPES ON VDD
# The pipe's supply pins are its M6 straps, which the M7 straps cross. The
# core's M8 and M9 run on over these pipes.
define_pdn_grid -name pipes_vdd -macro -instances {u_pipe0 u_pipe1} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid pipes_vdd -layer M7 -width 0.544 -spacing 0.416 -pitch 4.32 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid pipes_vdd -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pipes_vdd -layers {M7 M8}

# PIPES ON VDD_PIPE
define_pdn_grid -name pipes_switched -macro -instances {u_pipe2 u_pipe3} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid pipes_switched -layer M7 -width 0.544 -spacing 0.416 -pitch 4.32 -offset 2.0 -nets {VDD_PIPE VSS}
add_pdn_stripe -grid pipes_switched -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0 -nets {VDD_PIPE VSS}
add_pdn_stripe -grid pipes_switched -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0 -nets {VDD_PIPE VSS}
add_pdn_connect -grid pipes_switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pipes_switched -layers {M7 M8}
add_pdn_connect -grid pipes_switched -layers {M8 M9} -cut_pitch 0.114

# SPINE MEMORIES
# Their rails are on M4, so M5 and M6 straps over them reach the core's M7.
# The rails end 48 nm inside each side, and an M5 strap that overhangs a side
# gets no via (PDN-0110), so the straps start 2.8 um in.
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram7_128x64} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.8
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen

# JOINS ACROSS THE SPINE
# The grids over pipes 2 and 3 are islands. Two of their M9 strap pairs run on
# across the spine, so that VDD_PIPE is one net in metal and the islands' VSS
# drops onto the core's M8 VSS straps. The bridges carry no supply current,
# since each pipe has bumps of its own. VDD_PIPE crosses the core's M8 VDD
# straps there with no via, which keeps the rails apart. At this pitch the
# core's M9 straps leave no room between them, so the grid is built again
# around an M9 obstruction on each bridge's corridor.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set north [[$block findInst u_pipe2] getBBox]
set south [[$block findInst u_pipe3] getBBox]
set clearance [expr {int(1.2 * [$block getDbUnitsPerMicron])}]

proc strap_spans {net_name layer above} {
  set spans {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] >= $above} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $spans]
}

set middle [expr {([$south yMax] + [$north yMin]) / 2}]
set power_spans [strap_spans VDD_PIPE $m9 $middle]
set ground_spans [strap_spans VSS $m9 $middle]
set bridges {}
set obstructions {}
foreach share {0.33 0.67} {
  set power [lindex $power_spans [expr {int($share * [llength $power_spans])}]]
  set ground ""
  foreach span $ground_spans {
    if {[lindex $span 0] > [lindex $power 1] && [lindex $span 0] >= [$north xMin]} {
      set ground $span
      break
    }
  }
  if {$ground eq ""} {
    error "no VSS strap east of the VDD_PIPE strap at [lindex $power 0] over u_pipe2"
  }
  lappend bridges VDD_PIPE $power VSS $ground
  lappend obstructions [odb::dbObstruction_create $block $m9 [expr {[lindex $power 0] - $clearance}] [$south yMax] \
    [expr {[lindex $ground 1] + $clearance}] [$north yMin]]
}
pdngen -ripup
pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Each bridge fills the gap between a strap's north and south pieces, and a
# VSS bridge takes a via wherever it crosses a VSS strap on M8.
proc bridge_strap {net_name span layer {via_layer_name ""}} {
  set net [[ord::get_db_block] findNet $net_name]
  lassign $span x_low x_high
  set segments {}
  set via ""
  set crossings {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$via eq "" && $block_via ne "NULL" && [$block_via getTopLayer] eq $layer} {
          set via $block_via
        }
        continue
      }
      if {[$box getTechLayer] eq $layer && [$box xMin] == $x_low && [$box xMax] == $x_high} {
        lappend segments [list [$box yMin] [$box yMax]]
      }
      if {[[$box getTechLayer] getName] eq $via_layer_name} {
        lappend crossings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set segments [lsort -integer -index 0 $segments]
  set y_low [lindex $segments 0 1]
  set y_high [lindex $segments end 0]
  if {[llength $segments] < 2 || $y_low >= $y_high} {
    error "$net_name strap at [expr {$x_low / 1000.0}] um has no gap to bridge"
  }
  set bridge [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $bridge $layer $x_low $y_low $x_high $y_high STRIPE
  set vias 0
  foreach crossing $crossings {
    lassign $crossing cx_low cy_low cx_high cy_high
    if {$cx_low <= $x_low && $x_high <= $cx_high && $y_low < $cy_low && $cy_high < $y_high} {
      odb::dbSBox_create $bridge $via [expr {($x_low + $x_high) / 2}] [expr {($cy_low + $cy_high) / 2}] STRIPE
      incr vias
    }
  }
  puts "$net_name: strap at [expr {$x_low / 1000.0}] um joined across the spine, $vias vias"
  return $bridge
}

set bridge_wires {}
foreach {net_name span} $bridges {
  lappend bridge_wires [bridge_strap $net_name $span $m9 [expr {$net_name eq "VSS" ? "M8" : ""}]]
}

# VIAS AT STRAP ENDS
# Where a core M7 strap ends under the edge of an M8 strap (at a pipe's halo),
# pdngen drops a via of one cut row only 32 nm tall that reaches past the M8
# strap, which breaks the deck's V7.AUX.1 (a V7 cut inside M7 and M8). Such a
# via is taken out: the strap keeps its vias to every other M8 strap it
# crosses.
proc inside {box outer} {
  expr {[$outer xMin] <= [$box xMin] && [$box xMax] <= [$outer xMax] \
          && [$outer yMin] <= [$box yMin] && [$box yMax] <= [$outer yMax]}
}
set removed 0
foreach net_name {VDD VDD_PIPE VSS} {
  set straps [dict create M7 {} M8 {}]
  set vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M8"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] in {M7 M8}} {
        dict lappend straps [[$box getTechLayer] getName] $box
      }
    }
  }
  foreach box $vias {
    foreach layer {M7 M8} {
      set held($layer) 0
      foreach strap [dict get $straps $layer] {
        if {[inside $box $strap]} {
          set held($layer) 1
          break
        }
      }
    }
    if {!$held(M7) || !$held(M8)} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "V7 vias reaching past a strap, removed: $removed"

# SWITCHED RAIL PINS
# A macro grid makes no pins, so the top VDD_PIPE straps become the rail's pins
# here, cut to the core.
set block [ord::get_db_block]
set net [$block findNet VDD_PIPE]
set core [$block getCoreArea]
set term [$block findBTerm VDD_PIPE]
if {$term eq "NULL"} {
  set term [odb::dbBTerm_create $net VDD_PIPE]
}
$term setSigType POWER
$term setIoType INOUT
$term setSpecial
foreach wire [$net getSWires] {
  if {$wire in $bridge_wires} continue
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} continue
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$box getTechLayer] [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}] \
      [expr {min([$box xMax], [$core xMax])}] [expr {min([$box yMax], [$core yMax])}]
    $pin setPlacementStatus FIRM
  }
}
puts "VDD_PIPE pins: [llength [$term getBPins]]"

write_db $::env(LEVEL_DIR)/pdn.odb

# GRID CHECKS
# pdngen takes seconds here, but check_power_grid takes two minutes on VDD and
# three on VSS, nearly all of it in the V1 arrays along the rails. The nets are
# therefore checked at once, each in a session of its own on the written
# database, and the stage fails if any of them fails.
set checks {}
foreach net {VDD VDD_PIPE VSS} {
  set script $::env(LEVEL_DIR)/pdn_check_$net.tcl
  set stream [open $script w]
  puts $stream "read_db $::env(LEVEL_DIR)/pdn.odb\ncheck_power_grid -net $net"
  close $stream
  lappend checks $net [open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
}
set failed {}
foreach {net check} $checks {
  puts -nonewline [read $check]
  if {[catch {close $check}]} {
    lappend failed $net
  }
  file delete $::env(LEVEL_DIR)/pdn_check_$net.tcl
}
if {[llength $failed]} {
  error "check_power_grid failed on [join $failed {, }]"
}
