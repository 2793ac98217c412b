read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# the equivalence check compares no scan output, so its copy of the netlist has none
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
