name,figure,value
mfc,bench_cycles,5871
mfc,bench_latency_cycles,31
mfc,bench_pixels_per_kcycle,1000
mfc,cell_area_um2,8141.34
mfc,core_area_um2,30233.1
mfc,die_area_um2,31754.1
mfc,excepted_endpoints,0
mfc,exceptions,2
mfc,hold_slack_ns,0.012615
mfc,period_ns,1
mfc,power_mw,70.2706
mfc,setup_slack_ns,0.059489
mfc,synth_cells,53405
mfc,timed_endpoints,30298
mfc,wire_length_um,241733
mfc-eco,bench_cycles,5871
mfc-eco,bench_latency_cycles,31
mfc-eco,bench_pixels_per_kcycle,1000
mfc-eco,cell_area_um2,8142.62
mfc-eco,core_area_um2,30233.1
mfc-eco,die_area_um2,31754.1
mfc-eco,excepted_endpoints,0
mfc-eco,exceptions,2
mfc-eco,hold_slack_ns,0.012617
mfc-eco,period_ns,1
mfc-eco,power_mw,70.2729
mfc-eco,setup_slack_ns,0.05949
mfc-eco,synth_cells,53516
mfc-eco,timed_endpoints,30304
mfc-eco,wire_length_um,241936
mfc6,bench_cycles,5871
mfc6,bench_latency_cycles,31
mfc6,bench_pixels_per_kcycle,1000
mfc6,cell_area_um2,10987.8
mfc6,core_area_um2,34908
mfc6,die_area_um2,36541
mfc6,excepted_endpoints,0
mfc6,exceptions,2
mfc6,hold_slack_ns,0.014728
mfc6,period_ns,1
mfc6,power_mw,83.5247
mfc6,setup_slack_ns,0.05144
mfc6,synth_cells,70924
mfc6,timed_endpoints,40360
mfc6,wire_length_um,337346
mfc6_1100,bench_cycles,5871
mfc6_1100,bench_latency_cycles,31
mfc6_1100,bench_pixels_per_kcycle,1000
mfc6_1100,cell_area_um2,11009.2
mfc6_1100,core_area_um2,34908
mfc6_1100,die_area_um2,36541
mfc6_1100,excepted_endpoints,0
mfc6_1100,exceptions,2
mfc6_1100,hold_slack_ns,0.015006
mfc6_1100,period_ns,0.909
mfc6_1100,power_mw,91.7607
mfc6_1100,setup_slack_ns,0.036102
mfc6_1100,synth_cells,70924
mfc6_1100,timed_endpoints,40360
mfc6_1100,wire_length_um,339235
mfc-reset,bench_cycles,5871
mfc-reset,bench_latency_cycles,31
mfc-reset,bench_pixels_per_kcycle,1000
mfc-reset,cell_area_um2,8142.92
mfc-reset,core_area_um2,30233.1
mfc-reset,die_area_um2,31754.1
mfc-reset,excepted_endpoints,13974
mfc-reset,exceptions,4
mfc-reset,hold_slack_ns,0.012613
mfc-reset,multicycles,19
mfc-reset,period_ns,1
mfc-reset,power_mw,70.273
mfc-reset,setup_slack_ns,0.059468
mfc-reset,synth_cells,53488
mfc-reset,timed_endpoints,52443
mfc-reset,wire_length_um,242240
mfc6-reset,bench_cycles,5871
mfc6-reset,bench_latency_cycles,31
mfc6-reset,bench_pixels_per_kcycle,1000
mfc6-reset,cell_area_um2,10988.1
mfc6-reset,core_area_um2,34908
mfc6-reset,die_area_um2,36541
mfc6-reset,excepted_endpoints,18910
mfc6-reset,exceptions,4
mfc6-reset,hold_slack_ns,0.013347
mfc6-reset,multicycles,19
mfc6-reset,period_ns,1
mfc6-reset,power_mw,83.526
mfc6-reset,setup_slack_ns,0.051444
mfc6-reset,synth_cells,70903
mfc6-reset,timed_endpoints,69995
mfc6-reset,wire_length_um,337608
mfc6_1100-reset,bench_cycles,5871
mfc6_1100-reset,bench_latency_cycles,31
mfc6_1100-reset,bench_pixels_per_kcycle,1000
mfc6_1100-reset,cell_area_um2,11009.4
mfc6_1100-reset,core_area_um2,34908
mfc6_1100-reset,die_area_um2,36541
mfc6_1100-reset,excepted_endpoints,18910
mfc6_1100-reset,exceptions,4
mfc6_1100-reset,hold_slack_ns,0.014899
mfc6_1100-reset,multicycles,19
mfc6_1100-reset,period_ns,0.909
mfc6_1100-reset,power_mw,91.7619
mfc6_1100-reset,setup_slack_ns,0.036104
mfc6_1100-reset,synth_cells,70903
mfc6_1100-reset,timed_endpoints,69995
mfc6_1100-reset,wire_length_um,339510
