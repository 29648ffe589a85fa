name,figure,value
shimla_me,bench_cycles,13615
shimla_me,bench_cycles_per_vector,28
shimla_me,bench_stripe_overhead_cycles,1165
shimla_me,cell_area_um2,6948.58
shimla_me,cell_power_mw,17.3846
shimla_me,core_area_um2,23516.7
shimla_me,die_area_um2,24354.7
shimla_me,excepted_endpoints,0
shimla_me,exceptions,1
shimla_me,hold_slack_ns,0.009555
shimla_me,period_ns,1
shimla_me,power_mw,79.7671
shimla_me,setup_slack_ns,0.02929
shimla_me,synth_cells,36609
shimla_me,timed_endpoints,45988
shimla_me,wire_length_um,287088
shimla_me-eco,bench_cycles,13615
shimla_me-eco,bench_cycles_per_vector,28
shimla_me-eco,bench_stripe_overhead_cycles,1165
shimla_me-eco,cell_area_um2,6948.58
shimla_me-eco,cell_power_mw,17.279
shimla_me-eco,core_area_um2,23516.7
shimla_me-eco,die_area_um2,24354.7
shimla_me-eco,excepted_endpoints,0
shimla_me-eco,exceptions,1
shimla_me-eco,hold_slack_ns,0.009555
shimla_me-eco,period_ns,1
shimla_me-eco,power_mw,79.6615
shimla_me-eco,setup_slack_ns,0.024763
shimla_me-eco,synth_cells,36609
shimla_me-eco,timed_endpoints,45988
shimla_me-eco,wire_length_um,287088
