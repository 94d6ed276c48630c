name,figure,value
mtr_slice,bench_activity_end_ns,91890.1
mtr_slice,bench_activity_start_ns,85341.2
mtr_slice,bench_cycles,117704
mtr_slice,bench_lookup_latency_cycles,7
mtr_slice,bench_lookups_per_cycle,4
mtr_slice,bench_repair_cycles,703
mtr_slice,cell_area_um2,2934.81
mtr_slice,core_area_um2,12661.4
mtr_slice,die_area_um2,12770.8
mtr_slice,excepted_endpoints,0
mtr_slice,exceptions,4
mtr_slice,hold_slack_ns,0.005002
mtr_slice,period_ns,0.889
mtr_slice,power_mw,68.805
mtr_slice,setup_slack_ns,0.016428
mtr_slice,synth_cells,21406
mtr_slice,timed_endpoints,10552
mtr_slice,wire_length_um,231423
mtr_top,bench_activity_end_ns,91890.1
mtr_top,bench_activity_start_ns,85341.2
mtr_top,bench_cycles,117704
mtr_top,bench_lookup_latency_cycles,7
mtr_top,bench_lookups_per_cycle,4
mtr_top,bench_repair_cycles,703
mtr_top,cell_area_um2,2565.79
mtr_top,core_area_um2,107760
mtr_top,die_area_um2,108091
mtr_top,excepted_endpoints,604
mtr_top,exceptions,12
mtr_top,hold_slack_ns,0.005128
mtr_top,max_delays_ns,10.889
mtr_top,period_ns,0.889
mtr_top,power_mw,292.834
mtr_top,setup_slack_ns,0.009496
mtr_top,synth_cells,11862
mtr_top,timed_endpoints,15264
mtr_top,wire_length_um,273128
