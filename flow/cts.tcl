source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# the layers that routing gives the clock, by which the tree builder prices its trunks
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# the memories leave the clock net for the build, so that they join the register tree after it
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 30

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# each memory hangs on a buffer of its own from the ungated tree, whose feed, place and size are
# chosen by the spread of the memory's unit; on a leaf net itself its 25 fF made the memory 50 ps late
source $::env(FLOW_DIR)/clock_balance.tcl
set ::balance_goal 18.0
set ::balance_port_goal 20.0
set ::balance_ceiling 420.0
set ::balance_parasitics -placement
set ::balance_index 0
set ::memory_index -1
collect_sinks
foreach {pin original} $memory_clocks {
  hang_memory $pin $original
}
global_connect
repair_clock_nets

# the tree builder balances gated branches against the rest only coarsely, so small gated groups
# came 30 ps early in their unit; the goal leaves 12 ps of the plan's 30 for routing
balance_tree 80
estimate_parasitics -placement

# timing repair, the only step that may use SLVT
unset_dont_use $slvt
repair_timing -setup
repair_timing -hold -hold_margin 10

# the shift mode's constraints replace the functional ones for a hold repair of the chains, and then go back
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10
read_sdc $::env(SDC)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
