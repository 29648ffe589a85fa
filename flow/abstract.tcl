source $::env(FLOW_DIR)/setup.tcl

# every routing layer of the block is closed, since the SoC routes over it on M8 and M9 only
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
