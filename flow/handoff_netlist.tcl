read_db $::env(INPUT_DB)

# PHYSICAL-ONLY CELLS
# Fill and tap cells are taken out of this session's copy before the netlist
# is written. The database itself is not written back.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(PHYSICAL_CELLS)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed fill and tap cells left out, [llength [$block getInsts]] instances written"

write_verilog $::env(NETLIST)
