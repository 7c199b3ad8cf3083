foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design acamar_nat
read_spef $::env(TOP_SPEF)

# PORT REFERENCE
# Port budgets count from the mean clock arrival at the top's own registers,
# with the pipe copies and the SRAMs by their Liberty views and left out of the
# mean, as in the top's own sign-off. The flat session would take the mean
# over every pipe register too, so it reads the constraints as written here.
# A placed database has no clock tree, so its budgets stay on the ideal edge.
set source [string trim [read [open [file rootname $::env(TOP_SPEF)].source]]]
if {$source eq "extracted"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
write_sdc $::env(REFERENCE_SDC)

# MEAN ARRIVAL
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [at_mean_arrival $name]] == 4} {
    puts [format "flat reference %s mean %.1f" $name [mean_clock_arrival $name]]
  } else {
    puts "flat reference $name ideal"
  }
}
