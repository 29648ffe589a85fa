source $::env(FLOW_DIR)/setup.tcl

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS)/6_final.v
