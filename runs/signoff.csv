name,figure,value
ioca,bench_cycles,8339
ioca,bench_merge_cycles_per_1000_lines,2695
ioca,bench_quarter_cycles_per_1000_lines,10784
ioca,bench_stride_cycles_per_1000_lines,2555
ioca,bench_window_end_ns,6789
ioca,bench_window_start_ns,1395
ioca,cell_area_um2,11161
ioca,core_area_um2,34292.2
ioca,die_area_um2,35943.8
ioca,excepted_endpoints,444
ioca,exceptions,10
ioca,hold_slack_ns,0.016185
ioca,max_delays_ns,1.111
ioca,period_ns,1.111
ioca,power_mw,64.4273
ioca,setup_slack_ns,0.039889
ioca,synth_cells,53923
ioca,timed_endpoints,88592
ioca,wire_length_um,654678
ioca_eco1,bench_cycles,8636
ioca_eco1,bench_merge_cycles_per_1000_lines,2846
ioca_eco1,bench_quarter_cycles_per_1000_lines,11408
ioca_eco1,bench_stride_cycles_per_1000_lines,2762
ioca_eco1,bench_window_end_ns,7154
ioca_eco1,bench_window_start_ns,1458
ioca_eco1,cell_area_um2,10988.9
ioca_eco1,core_area_um2,34292.2
ioca_eco1,die_area_um2,35943.8
ioca_eco1,excepted_endpoints,17764
ioca_eco1,exceptions,8
ioca_eco1,hold_slack_ns,0.016205
ioca_eco1,max_delays_ns,1.111
ioca_eco1,period_ns,1.111
ioca_eco1,power_mw,63.0772
ioca_eco1,setup_slack_ns,0.025401
ioca_eco1,synth_cells,53283
ioca_eco1,timed_endpoints,88313
ioca_eco1,wire_length_um,610230
