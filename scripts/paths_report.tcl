source $::env(FLOW_DIR)/setup.tcl

# sign-off's parasitics of the final layout, and the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATHS_SPEF)

# weight memory outputs into their registers (design review R6)
report_checks -corner slow -path_delay max -through [get_pins -hierarchical *g_memory*u_macro/rd_out*] -format end -group_path_count 3
report_checks -corner slow -path_delay max -through [get_pins -hierarchical *g_memory*u_macro/rd_out*] -digits 1

# lane reduction stages (design review R7)
foreach stage {pair_sums pair_carries tree_sum group_sum} {
  set pins [get_pins -hierarchical *u_lane*${stage}*/D]
  if {[llength $pins] == 0} {
    puts "paths report: no register matches $stage"
    exit 1
  }
  report_checks -corner slow -path_delay max -to $pins -format end -group_path_count 3
}
report_checks -corner slow -path_delay max -to [get_pins -hierarchical *u_lane*pair_sums*/D] -digits 1
