source $::env(FLOW_DIR)/setup.tcl

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
# the netlist holds logic only, without fill, taps and decap
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(RESULTS)/6_final.v
