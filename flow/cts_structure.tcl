# the clock tree stage of the 1.2 GHz grade and the derivative; flow/cts.tcl stays the 1.0 GHz grade's as released
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_structure.tcl
set dbu [$block getDbUnitsPerMicron]
set memory_columns [memory_columns]
puts "clock structure: [llength $memory_columns] memory columns"

# the memories leave the clock net for the build, so that they join the register tree after it
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# a clone for each side and span of a gate's registers, then every gate at the centre of its registers
set clones [clone_gates]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  lassign [sinks_centre [clock_sinks [[$inst findITerm GCLK] getNet]]] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
detailed_placement

# drivers of at most eight leaves behind every gate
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

# the ungated registers behind stand-ins, by unit, side and span
set clock [[$block findBTerm clk] getNet]
set registers {}
foreach sink [clock_sinks $clock] {
  if {![string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend registers $sink
  }
}
set groups [stand_in_groups $registers]
foreach group $groups {
  set stand_in [plan_buffer BUFx4_ASAP7_75t_L $clock [lmap sink $group {lindex $sink 0}] [sinks_centre $group]]
  incr leaves [plan_domain $stand_in [clock_sinks $stand_in]]
}

# taps on each side of the memory columns apart
set taps [plan_taps $clock]
detailed_placement
foreach buffer $plan_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
puts [format "cts: %d leaves behind %d gates (%d of them clones) and %d stand-ins, %d taps, %d planned buffers" \
  $leaves $gates $clones [llength $groups] [llength $taps] [llength $plan_buffers]]

# the trunk from the west-edge pin to the taps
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
foreach buffer $plan_buffers {
  unset_dont_touch [get_cells [$buffer getName]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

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

# the delay that each short branch lacks, once at its head
pad_branches $taps
detailed_placement

# each memory on a buffer of its own from the ungated tree, then the balance pass for the remainder
foreach {pin original} $memory_clocks {
  hang_memory $pin $original
}
global_connect
repair_clock_nets
balance_tree 200
estimate_parasitics -placement
set count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkgate_clone* [$inst getName]]} {
    incr count
  }
}
puts [format "clock structure: %d clone gates, %d pads, %d clock buffers and clones in all" $clones $::pad_count $count]
puts "clock structure: after the balance, [port_spread [register_arrivals]]"

# the packet ECO taps the configuration registers' outputs, and a metal-only change cannot resize
# them: behind an SDFHx1 its wire added 41 ps to the 1.2 GHz grade's gate-enable paths from
# cfg_target[0], 13 ps past the period, so those registers take the strongest scan flop here, kept
# from the repairs
set strong [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress\.cfg_(write|data\\?\[24\\?\]|target\\?\[[0-3]\\?\])\$} [$inst getName]] &&
      [string match SDF* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong
    $inst setDoNotTouch 1
    puts "cts: [$inst getName] takes SDFHx4"
  }
}

# timing repair, the only step that may use SLVT
unset_dont_use $slvt
repair_setup
repair_timing -hold -hold_margin 10

# a hold repair of the chains and of scan_en under the shift mode's constraints
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)

# the hand-off views hold scan_in from 0 ps after the block's earliest clock pin, an unpadded gate, and
# the pads put the chains' first flops further after it: scan_in missed that hold by 2.6 ps at SS in
# the 1.2 GHz grade's views, so its paths get 30 ps more here
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports scan_in*]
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
