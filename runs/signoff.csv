name,figure,value
shimla_me,bench_cycles,13614
shimla_me,bench_cycles_per_vector,28
shimla_me,bench_stripe_overhead_cycles,1164
shimla_me,cell_area_um2,6833.79
shimla_me,cell_power_mw,16.0347
shimla_me,core_area_um2,23516.7
shimla_me,die_area_um2,24354.7
shimla_me,excepted_endpoints,0
shimla_me,exceptions,1
shimla_me,hold_slack_ns,0.01117
shimla_me,period_ns,1
shimla_me,power_mw,78.4673
shimla_me,setup_slack_ns,0.036486
shimla_me,synth_cells,36387
shimla_me,timed_endpoints,44997
shimla_me,wire_length_um,310313
shimla_me-eco,bench_cycles,13614
shimla_me-eco,bench_cycles_per_vector,28
shimla_me-eco,bench_stripe_overhead_cycles,1164
shimla_me-eco,cell_area_um2,6833.79
shimla_me-eco,cell_power_mw,15.9079
shimla_me-eco,core_area_um2,23516.7
shimla_me-eco,die_area_um2,24354.7
shimla_me-eco,excepted_endpoints,0
shimla_me-eco,exceptions,1
shimla_me-eco,hold_slack_ns,0.01117
shimla_me-eco,period_ns,1
shimla_me-eco,power_mw,78.3404
shimla_me-eco,setup_slack_ns,0.023536
shimla_me-eco,synth_cells,36387
shimla_me-eco,timed_endpoints,44997
shimla_me-eco,wire_length_um,310313
