source $::env(FLOW_DIR)/setup.tcl

# the mode's constraints as read on the final layout, with each port budget tied to a register at the clock's mean arrival
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(VIEW_SDC)
