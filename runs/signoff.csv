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
