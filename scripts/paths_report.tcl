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
foreach stage {product_sums tree_sum group_sum} {
  report_checks -corner slow -path_delay max -to [get_pins -hierarchical *u_lane*${stage}*/D] -format end -group_path_count 3
}
report_checks -corner slow -path_delay max -to [get_pins -hierarchical *u_lane*tree_sum*/D] -digits 1
