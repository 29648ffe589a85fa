source $::env(FLOW_DIR)/setup.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_dont_use $slvt

# signals on M2 to M7 and clocks from M4 up, since M8 and M9 belong to the SoC grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.5
global_route -congestion_iterations 50 -congestion_report_file $::env(RESULTS)/5_congestion.rpt -verbose

# the tree again on the global routes, whose estimate came within 2 ps of the extraction at every
# register where the placement's missed by up to 12 ps of a unit's spread; before the repairs,
# so that hold is mended on the final tree
source $::env(FLOW_DIR)/clock_balance.tcl
set ::balance_goal 22.0
set ::balance_port_goal 22.0
set ::balance_ceiling 430.0
set ::balance_parasitics -global_routing
set ::balance_index 1000
collect_sinks
global_route -start_incremental
balance_tree 80
detailed_placement
global_route -end_incremental

# scan_en is constant in the functional mode, so its buffer tree shows no slew to the repair there;
# each electrical repair lifts that case analysis and reads the constraints again after it
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $::env(SDC)
}

# electrical and timing repair on the global routes, hold at both corners
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_setup
repair_timing -hold -hold_margin 10

# the shift mode's constraints replace the functional ones for a hold repair of the chains and of
# scan_en, and then go back; the functional case analysis on scan_en is lifted first
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10
read_sdc $::env(SDC)
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the kit has no antenna rules, so this only confirms that nothing needs a diode
check_antennas

# decap after the hold repair and ahead of detailed routing, since decap put beside routed wires
# broke spacing; it takes 60% of the free sites, so that the hold repair on the extracted routes
# and later ECOs still find room. The capacitances (fF) are the kit's netlists at TT, 25 C, as
# scripts/decap_report.py simulates them
set decap_cells {DECAPx10_ASAP7_75t_R 3.956 DECAPx6_ASAP7_75t_R 2.374 DECAPx4_ASAP7_75t_R 1.583
  DECAPx2_ASAP7_75t_R 0.791 DECAPx1_ASAP7_75t_R 0.396}
set decap_share 0.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set decap_target [expr {$decap_share * ($row_area - $cell_area) * 3.956 / (1.188 * 0.27)}]
puts [format "decap: %.0f um2 of free sites, a target of %.1f pF" [expr {$row_area - $cell_area}] [expr {$decap_target / 1000}]]
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/5_route_drc.rpt

# hold again on the extracted routes, where the flow names a step for it
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# fill cells of every threshold voltage in the sites that decap left
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def

# the extraction reaches the timer through a SPEF file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_route.spef
read_spef $::env(RESULTS)/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
