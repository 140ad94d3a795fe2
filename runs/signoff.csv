name,figure,value
hmb_slice,bench_bisnp_decision_cycles,8
hmb_slice,bench_cycles,5688
hmb_slice,bench_mixed_bytes_per_cycle,12.8
hmb_slice,bench_read_bytes_per_cycle,64
hmb_slice,bench_write_bytes_per_cycle,63.78
hmb_slice,cell_area_um2,6227.98
hmb_slice,core_area_um2,13686.8
hmb_slice,die_area_um2,13936
hmb_slice,excepted_endpoints,232
hmb_slice,exceptions,7
hmb_slice,hold_slack_ns,0.012004
hmb_slice,max_delays_ns,1
hmb_slice,period_ns,1
hmb_slice,power_mw,45.7621
hmb_slice,setup_slack_ns,0.022449
hmb_slice,synth_cells,31219
hmb_slice,timed_endpoints,32224
hmb_slice,wire_length_um,330913
hmb_top,bench_bisnp_decision_cycles,8
hmb_top,bench_cycles,5688
hmb_top,bench_mixed_bytes_per_cycle,12.8
hmb_top,bench_read_bytes_per_cycle,64
hmb_top,bench_write_bytes_per_cycle,63.78
hmb_top,cell_area_um2,14878.3
hmb_top,core_area_um2,192609
hmb_top,die_area_um2,192818
hmb_top,excepted_endpoints,292
hmb_top,exceptions,14
hmb_top,hold_slack_ns,-0.003775
hmb_top,max_delays_ns,9
hmb_top,period_ns,1
hmb_top,power_mw,417.521
hmb_top,setup_slack_ns,0.008979
hmb_top,synth_cells,47324
hmb_top,timed_endpoints,101527
hmb_top,wire_length_um,2.08505e+06
