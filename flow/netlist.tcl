read_db $::env(DESIGN_DB)

# ports that the reference lacks, such as the scan outputs in the functional-mode proof
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_OUT)
