name,figure,value
ioca,bench_cycles,8636
ioca,bench_merge_cycles_per_1000_lines,2851
ioca,bench_quarter_cycles_per_1000_lines,8005
ioca,bench_stride_cycles_per_1000_lines,2764
ioca,bench_window_end_ns,7163
ioca,bench_window_start_ns,1456
ioca,cell_area_um2,11177.7
ioca,core_area_um2,34292.2
ioca,die_area_um2,35943.8
ioca,excepted_endpoints,17578
ioca,exceptions,8
ioca,hold_slack_ns,0.010082
ioca,max_delays_ns,1.111
ioca,period_ns,1.111
ioca,power_mw,77.0382
ioca,setup_slack_ns,0.025502
ioca,synth_cells,52713
ioca,timed_endpoints,88004
ioca,wire_length_um,648748
