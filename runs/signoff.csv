name,figure,value
shimla_me,bench_cycles,13618
shimla_me,bench_cycles_per_vector,28
shimla_me,bench_stripe_overhead_cycles,1166
shimla_me,cell_area_um2,7295.99
shimla_me,core_area_um2,23516.7
shimla_me,die_area_um2,24354.7
shimla_me,excepted_endpoints,0
shimla_me,exceptions,2
shimla_me,hold_slack_ns,0.009321
shimla_me,period_ns,1
shimla_me,power_mw,81.9069
shimla_me,setup_slack_ns,0.011042
shimla_me,synth_cells,37077
shimla_me,timed_endpoints,41418
shimla_me,wire_length_um,302267
shimla_me-eco,bench_cycles,13618
shimla_me-eco,bench_cycles_per_vector,28
shimla_me-eco,bench_stripe_overhead_cycles,1166
shimla_me-eco,cell_area_um2,7295.99
shimla_me-eco,core_area_um2,23516.7
shimla_me-eco,die_area_um2,24354.7
shimla_me-eco,excepted_endpoints,0
shimla_me-eco,exceptions,2
shimla_me-eco,hold_slack_ns,0.009321
shimla_me-eco,period_ns,1
shimla_me-eco,power_mw,81.6882
shimla_me-eco,setup_slack_ns,0.011775
shimla_me-eco,synth_cells,37077
shimla_me-eco,timed_endpoints,41418
shimla_me-eco,wire_length_um,302267
