source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# the layers that routing gives the clock, by which the tree builder prices its trunks
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_tree.tcl

# the memories leave the clock net for the build, so that they join the register tree after it
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# each clock gate stands at the centre of its registers, so that its branch starts where its
# registers are; the placer left the gates beside their enables, 23 um from the centre on average
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  lassign [sinks_centre [clock_sinks [[$inst findITerm GCLK] getNet]]] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
detailed_placement

# leaves and drivers behind every gate
set plan_index 0
set plan_buffers {}
set leaves 0
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    incr leaves [plan_domain $net [clock_sinks $net]]
    incr gates
  }
}

# the ungated registers in groups along the strip, each group behind a buffer that stands in for a gate
set clock [[$block findBTerm clk] getNet]
set registers {}
foreach sink [clock_sinks $clock] {
  if {![string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend registers $sink
  }
}
set count [expr {int(ceil([llength $registers] * $flop_load / ($leaf_load * $stand_in_leaves)))}]
set groups [split_sinks $registers $count [expr {$tap_span * $dbu}]]
foreach group $groups {
  set stand_in [plan_buffer BUFx4_ASAP7_75t_L $clock [lmap sink $group {lindex $sink 0}] [sinks_centre $group]]
  incr leaves [plan_domain $stand_in [clock_sinks $stand_in]]
}

# taps on the gates and stand-ins, counted at their pin and a share of wire each
set sinks [clock_sinks $clock]
set taps [split_sinks $sinks [expr {int(ceil([llength $sinks] * $tap_sink_load / $tap_load))}] [expr {$tap_span * $dbu}]]
foreach tap $taps {
  plan_buffer BUFx16f_ASAP7_75t_L $clock [lmap sink $tap {lindex $sink 0}] [sinks_centre $tap]
}
detailed_placement
foreach buffer $plan_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
puts [format "cts: %d leaves behind %d gates and %d stand-ins, %d taps, %d planned buffers" \
  $leaves $gates [llength $groups] [llength $taps] [llength $plan_buffers]]

# the trunk from the west-edge pin to the taps; the levels below stay as planned
estimate_parasitics -placement
clock_tree_synthesis -clk_nets clk -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30 -max_slew 60
set count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr count
  }
}
puts [format "cts: %d clock buffers, %d of them in the trunk" $count [expr {$count - [llength $plan_buffers]}]]

# dont_touch kept the planned levels from the tree builder only; the balance below resizes them
foreach buffer $plan_buffers {
  unset_dont_touch [get_cells [$buffer getName]]
}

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
if {[info exists ::env(CLOCK_BALANCE_UPPER)]} {
  set ::balance_upper $::env(CLOCK_BALANCE_UPPER)
}
set ::memory_index -1
collect_sinks
foreach {pin original} $memory_clocks {
  hang_memory $pin $original
}
global_connect
repair_clock_nets

# the planned levels spread 20 to 55 ps within a unit, from the loads and wires of its leaves and
# drivers (run 23); the goal leaves 12 ps of the plan's 30 for routing. The pass ends when no move
# helps, and 80 rounds cut it short at 1.2 GHz with layer 2 still at 41.5 ps (run 30)
balance_tree 200
estimate_parasitics -placement

# timing repair, the only step that may use SLVT
unset_dont_use $slvt
repair_setup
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
