name,figure,value
fec_slice,bench_cycles,13382
fec_slice,bench_cycles_per_block,1359
fec_slice,bench_flip_peak,14
fec_slice,bench_onebank_cycles_per_block,2759
fec_slice,bench_steady_end_ns,12408
fec_slice,bench_steady_start_ns,4737
fec_slice,bench_wbstress_cycles_per_block,1982
fec_slice,cell_area_um2,8890.81
fec_slice,core_area_um2,27227
fec_slice,die_area_um2,28683.6
fec_slice,excepted_endpoints,7438
fec_slice,exceptions,21
fec_slice,hold_slack_ns,0.002462
fec_slice,max_delays_ns,17.941
fec_slice,period_ns,0.941
fec_slice,power_mw,72.7003
fec_slice,setup_slack_ns,0.077519
fec_slice,synth_cells,52804
fec_slice,timed_endpoints,36416
fec_slice,wire_length_um,606114
