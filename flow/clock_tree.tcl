# the tree from the west-edge root, LVT buffers, at a slew aim at the registers in ps (SS)
proc build_tree {aim} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew 30 -max_slew $aim
}
