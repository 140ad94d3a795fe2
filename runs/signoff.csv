name,figure,value
hmb_slice,bench_cycles,5688
hmb_slice,bench_read_bytes_per_cycle,64
hmb_slice,bench_write_bytes_per_cycle,63.78
hmb_slice,cell_area_um2,6054.43
hmb_slice,core_area_um2,13686.8
hmb_slice,die_area_um2,13936
hmb_slice,excepted_endpoints,232
hmb_slice,exceptions,7
hmb_slice,hold_slack_ns,0.000753
hmb_slice,max_delays_ns,1
hmb_slice,period_ns,1
hmb_slice,power_mw,44.8385
hmb_slice,setup_slack_ns,0.004647
hmb_slice,synth_cells,31570
hmb_slice,timed_endpoints,32224
hmb_slice,wire_length_um,348088
