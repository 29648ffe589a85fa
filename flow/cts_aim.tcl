source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set aim $::env(CTS_AIM)

# the same tree as flow/cts.tcl builds, at one slew aim, counted and not kept
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

source $::env(FLOW_DIR)/clock_tree.tcl
build_tree $aim

set count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr count
  }
}
puts "cts aim: $aim $count"
