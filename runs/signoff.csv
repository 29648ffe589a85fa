name,figure,value
shimla_me,bench_cycles,13614
shimla_me,bench_cycles_per_vector,28
shimla_me,bench_stripe_overhead_cycles,1164
shimla_me,cell_area_um2,6830.82
shimla_me,cell_power_mw,15.559
shimla_me,core_area_um2,23516.7
shimla_me,die_area_um2,24354.7
shimla_me,excepted_endpoints,0
shimla_me,exceptions,1
shimla_me,hold_slack_ns,0.01058
shimla_me,period_ns,1
shimla_me,power_mw,77.9913
shimla_me,setup_slack_ns,0.044671
shimla_me,synth_cells,36466
shimla_me,timed_endpoints,44984
shimla_me,wire_length_um,313077
shimla_me-eco,bench_cycles,13614
shimla_me-eco,bench_cycles_per_vector,28
shimla_me-eco,bench_stripe_overhead_cycles,1164
shimla_me-eco,cell_area_um2,6830.82
shimla_me-eco,cell_power_mw,15.4082
shimla_me-eco,core_area_um2,23516.7
shimla_me-eco,die_area_um2,24354.7
shimla_me-eco,excepted_endpoints,0
shimla_me-eco,exceptions,1
shimla_me-eco,hold_slack_ns,0.01058
shimla_me-eco,period_ns,1
shimla_me-eco,power_mw,77.8405
shimla_me-eco,setup_slack_ns,0.024559
shimla_me-eco,synth_cells,36466
shimla_me-eco,timed_endpoints,44984
shimla_me-eco,wire_length_um,313077
shimla_me-packet,bench_cycles,13614
shimla_me-packet,bench_cycles_per_vector,28
shimla_me-packet,bench_stripe_overhead_cycles,1164
shimla_me-packet,cell_area_um2,6830.82
shimla_me-packet,cell_power_mw,15.4084
shimla_me-packet,core_area_um2,23516.7
shimla_me-packet,die_area_um2,24354.7
shimla_me-packet,excepted_endpoints,0
shimla_me-packet,exceptions,1
shimla_me-packet,hold_slack_ns,0.009949
shimla_me-packet,period_ns,1
shimla_me-packet,power_mw,77.8407
shimla_me-packet,setup_slack_ns,0.024557
shimla_me-packet,synth_cells,36641
shimla_me-packet,timed_endpoints,44989
shimla_me-packet,wire_length_um,313267
shimla_me_1200,bench_cycles,13614
shimla_me_1200,bench_cycles_per_vector,28
shimla_me_1200,bench_stripe_overhead_cycles,1164
shimla_me_1200,cell_area_um2,7048.23
shimla_me_1200,cell_power_mw,19.5776
shimla_me_1200,core_area_um2,23516.7
shimla_me_1200,die_area_um2,24354.7
shimla_me_1200,excepted_endpoints,0
shimla_me_1200,exceptions,1
shimla_me_1200,hold_slack_ns,0.010866
shimla_me_1200,period_ns,0.833
shimla_me_1200,power_mw,94.2421
shimla_me_1200,setup_slack_ns,0.031501
shimla_me_1200,synth_cells,37959
shimla_me_1200,timed_endpoints,45140
shimla_me_1200,wire_length_um,313162
shimla_me_1200-eco,bench_cycles,13614
shimla_me_1200-eco,bench_cycles_per_vector,28
shimla_me_1200-eco,bench_stripe_overhead_cycles,1164
shimla_me_1200-eco,cell_area_um2,7048.23
shimla_me_1200-eco,cell_power_mw,19.3938
shimla_me_1200-eco,core_area_um2,23516.7
shimla_me_1200-eco,die_area_um2,24354.7
shimla_me_1200-eco,excepted_endpoints,0
shimla_me_1200-eco,exceptions,1
shimla_me_1200-eco,hold_slack_ns,0.010866
shimla_me_1200-eco,period_ns,0.833
shimla_me_1200-eco,power_mw,94.0583
shimla_me_1200-eco,setup_slack_ns,0.023606
shimla_me_1200-eco,synth_cells,37959
shimla_me_1200-eco,timed_endpoints,45140
shimla_me_1200-eco,wire_length_um,313162
shimla_me_1200-packet,bench_cycles,13614
shimla_me_1200-packet,bench_cycles_per_vector,28
shimla_me_1200-packet,bench_stripe_overhead_cycles,1164
shimla_me_1200-packet,cell_area_um2,7048.23
shimla_me_1200-packet,cell_power_mw,19.3941
shimla_me_1200-packet,core_area_um2,23516.7
shimla_me_1200-packet,die_area_um2,24354.7
shimla_me_1200-packet,excepted_endpoints,0
shimla_me_1200-packet,exceptions,1
shimla_me_1200-packet,hold_slack_ns,0.010866
shimla_me_1200-packet,period_ns,0.833
shimla_me_1200-packet,power_mw,94.0586
shimla_me_1200-packet,setup_slack_ns,0.023599
shimla_me_1200-packet,synth_cells,38125
shimla_me_1200-packet,timed_endpoints,45145
shimla_me_1200-packet,wire_length_um,313352
shimla_me_4lane,bench_cycles,19344
shimla_me_4lane,bench_cycles_per_vector,42
shimla_me_4lane,bench_stripe_overhead_cycles,1372
shimla_me_4lane,cell_area_um2,5552.12
shimla_me_4lane,cell_power_mw,11.5239
shimla_me_4lane,core_area_um2,17216.1
shimla_me_4lane,die_area_um2,17934.6
shimla_me_4lane,excepted_endpoints,0
shimla_me_4lane,exceptions,1
shimla_me_4lane,hold_slack_ns,0.012342
shimla_me_4lane,period_ns,1
shimla_me_4lane,power_mw,55.3676
shimla_me_4lane,setup_slack_ns,0.053376
shimla_me_4lane,synth_cells,29168
shimla_me_4lane,timed_endpoints,38172
shimla_me_4lane,wire_length_um,227016
shimla_me_4lane-eco,bench_cycles,19344
shimla_me_4lane-eco,bench_cycles_per_vector,42
shimla_me_4lane-eco,bench_stripe_overhead_cycles,1372
shimla_me_4lane-eco,cell_area_um2,5552.12
shimla_me_4lane-eco,cell_power_mw,11.419
shimla_me_4lane-eco,core_area_um2,17216.1
shimla_me_4lane-eco,die_area_um2,17934.6
shimla_me_4lane-eco,excepted_endpoints,0
shimla_me_4lane-eco,exceptions,1
shimla_me_4lane-eco,hold_slack_ns,0.012342
shimla_me_4lane-eco,period_ns,1
shimla_me_4lane-eco,power_mw,55.2627
shimla_me_4lane-eco,setup_slack_ns,0.022889
shimla_me_4lane-eco,synth_cells,29168
shimla_me_4lane-eco,timed_endpoints,38172
shimla_me_4lane-eco,wire_length_um,227016
