source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# first placement in the floorplan's fences, which also orders the scan chains
set density 0.62
global_placement -density $density
scan_stitch_chains 8

# the fences are lifted, since the tree and the repair need every row for their buffers
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# placement with the chains in
global_placement -timing_driven -incremental -density $density
source $::env(FLOW_DIR)/spares.tcl
estimate_parasitics -placement

# a buffer at every port, and a buffer tree on scan_en; the port buffers pass by inputs under case
# analysis, so the functional case analysis on scan_en is lifted for them
unset_case_analysis [get_ports scan_en]
buffer_ports
read_sdc $::env(SDC)
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
