name,figure,value
mtr_slice,bench_activity_end_ns,80720.1
mtr_slice,bench_activity_start_ns,74891.9
mtr_slice,bench_cycles,104511
mtr_slice,bench_lookup_latency_cycles,7
mtr_slice,bench_lookups_per_cycle,4
mtr_slice,bench_repair_cycles,700
mtr_slice,synth_cells,20720
mtr_top,bench_activity_end_ns,80720.1
mtr_top,bench_activity_start_ns,74891.9
mtr_top,bench_cycles,104511
mtr_top,bench_lookup_latency_cycles,7
mtr_top,bench_lookups_per_cycle,4
mtr_top,bench_repair_cycles,700
mtr_top,synth_cells,11820
