set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The top reaches the block on the M6
# straps, which are also its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# CHANNEL ENDS
# Each channel end gets a strap pair 0.3 um inside it, unless a core strap is
# within 1 um. The core straps stop at the macros' halos and their pitch does
# not follow the channels, so the rails ran up to 5.3 um past the last strap,
# just where the SRAM clock buffers stand beside the macros' clock pins.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_low [expr {[[$block getCoreArea] xMin] / $units}]
set core_high [expr {[[$block getCoreArea] xMax] / $units}]
set pair_pitch 0.192
set channels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend channels [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
}
foreach channel [lsort -unique $channels] {
  lassign $channel low high
  if {$low - $core_low < 1.0 || $core_high - $high < 1.0} {
    continue
  }
  set first [expr {$core_low + 0.3 + 5.4 * ceil(($low - $core_low - 0.3) / 5.4)}]
  set last [expr {$core_low + 0.3 + $pair_pitch + 5.4 * floor(($high - $core_low - 0.3 - $pair_pitch) / 5.4)}]
  if {$first - $low > 1.0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [expr {$low + 0.3 - $core_low}]
  }
  if {$high - $last > 1.0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [expr {$high - 0.3 - $pair_pitch - $core_low}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# WAY MACROS
# Their supply rails are on M4 and end 48 nm inside each side. The core's M5
# straps fall on the macros wherever the row puts them, and one that overhangs
# a side meets the rails over too short a length for a via (PDN-0110), so the
# macros get M5 straps of their own, set 2.8 um in from each side.
define_pdn_grid -name ways -macro -cells $::env(WAY_MACRO) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.8
add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LEVEL_DIR)/pdn.odb
