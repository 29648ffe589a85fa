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

# leaves aim at a slower edge than the libraries' own 42 ps at SS, so that a leaf drives more registers.
# the builder's clusters and leaf cells change much with the aim and with small moves of the
# placement (at 55 ps one placement took 513 buffers and the next 708), and the clock's power
# followed the count of buffers (runs 20 and 21). A tree is therefore built at each aim, each in
# a session of its own from this placement (flow/cts_aim.tcl), and the one with the fewest buffers
# is built here. 60 ps at SS is about 44 ps at TT, against the limit of 60 ps
source $::env(FLOW_DIR)/clock_tree.tcl
set best_aim 0
set best_count 0
set aims [open $::env(CTS_AIMS)]
foreach line [split [string trim [read $aims]] \n] {
  lassign $line aim count
  puts [format "cts: slew aim %d ps, %d clock buffers" $aim $count]
  if {$best_aim == 0 || $count < $best_count} {
    set best_aim $aim
    set best_count $count
  }
}
close $aims
build_tree $best_aim
puts [format "cts: tree built at a slew aim of %d ps" $best_aim]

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
# only the cells of failing paths are changed, because resizing every cell for slack took about
# 9,000 cells to LVT and SLVT on paths that met, and with them the power of the lanes (run 21)
repair_timing -setup -few_cells
repair_timing -hold -hold_margin 10

# the shift mode's constraints replace the functional ones for a hold repair of the chains and of
# scan_en, and then go back; reading them leaves the functional case analysis on scan_en, so it is lifted first
unset_case_analysis [get_ports scan_en]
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
