name,figure,value
fec_slice,bench_bankburst_cycles_per_block,2545
fec_slice,bench_cycles,20417
fec_slice,bench_cycles_per_block,1404
fec_slice,bench_flip_peak,12
fec_slice,bench_onebank_cycles_per_block,2863
fec_slice,bench_steady_end_ns,16621
fec_slice,bench_steady_start_ns,6055
fec_slice,bench_wbstress_cycles_per_block,2014
fec_slice,bench_wbstress_half_cycles_per_block,2048
fec_slice,bench_workload_half_cycles_per_block,2048
fec_slice,bench_workload_half_flip_peak,12
fec_slice,cell_area_um2,8180.33
fec_slice,core_area_um2,26420.4
fec_slice,die_area_um2,27855.5
fec_slice,excepted_endpoints,7770
fec_slice,exceptions,21
fec_slice,hold_slack_ns,0.006452
fec_slice,max_delays_ns,17.941
fec_slice,period_ns,0.941
fec_slice,power_mw,76.9622
fec_slice,setup_slack_ns,0.0994
fec_slice,synth_cells,48671
fec_slice,timed_endpoints,38044
fec_slice,wire_length_um,497839
fec_slice_1250,bench_bankburst_cycles_per_block,2545
fec_slice_1250,bench_cycles,20446
fec_slice_1250,bench_cycles_per_block,1404
fec_slice_1250,bench_flip_peak,12
fec_slice_1250,bench_onebank_cycles_per_block,2863
fec_slice_1250,bench_steady_end_ns,16621
fec_slice_1250,bench_steady_start_ns,6055
fec_slice_1250,bench_wbstress_cycles_per_block,2014
fec_slice_1250,bench_wbstress_half_cycles_per_block,2048
fec_slice_1250,bench_workload_half_cycles_per_block,2048
fec_slice_1250,bench_workload_half_flip_peak,12
fec_slice_1250,cell_area_um2,8501.54
fec_slice_1250,core_area_um2,26420.4
fec_slice_1250,die_area_um2,27855.5
fec_slice_1250,excepted_endpoints,7906
fec_slice_1250,exceptions,21
fec_slice_1250,hold_slack_ns,0.006565
fec_slice_1250,max_delays_ns,17.8
fec_slice_1250,period_ns,0.8
fec_slice_1250,power_mw,86.7807
fec_slice_1250,setup_slack_ns,0.07505
fec_slice_1250,synth_cells,50606
fec_slice_1250,timed_endpoints,38470
fec_slice_1250,wire_length_um,506133
fec_slice_eco1,bench_bankburst_cycles_per_block,2545
fec_slice_eco1,bench_cycles,20446
fec_slice_eco1,bench_cycles_per_block,1404
fec_slice_eco1,bench_flip_peak,12
fec_slice_eco1,bench_onebank_cycles_per_block,2863
fec_slice_eco1,bench_steady_end_ns,16621
fec_slice_eco1,bench_steady_start_ns,6055
fec_slice_eco1,bench_wbstress_cycles_per_block,2014
fec_slice_eco1,bench_wbstress_half_cycles_per_block,2048
fec_slice_eco1,bench_workload_half_cycles_per_block,2048
fec_slice_eco1,bench_workload_half_flip_peak,12
fec_slice_eco1,cell_area_um2,8211.86
fec_slice_eco1,core_area_um2,26420.4
fec_slice_eco1,die_area_um2,27855.5
fec_slice_eco1,excepted_endpoints,7803
fec_slice_eco1,exceptions,21
fec_slice_eco1,hold_slack_ns,0.006469
fec_slice_eco1,max_delays_ns,17.941
fec_slice_eco1,period_ns,0.941
fec_slice_eco1,power_mw,76.9751
fec_slice_eco1,setup_slack_ns,0.099445
fec_slice_eco1,synth_cells,49523
fec_slice_eco1,timed_endpoints,38207
fec_slice_eco1,wire_length_um,500928
fec_slice_eco2,bench_bankburst_cycles_per_block,2545
fec_slice_eco2,bench_cycles,20446
fec_slice_eco2,bench_cycles_per_block,1404
fec_slice_eco2,bench_flip_peak,12
fec_slice_eco2,bench_onebank_cycles_per_block,2863
fec_slice_eco2,bench_steady_end_ns,16621
fec_slice_eco2,bench_steady_start_ns,6055
fec_slice_eco2,bench_wbstress_cycles_per_block,2014
fec_slice_eco2,bench_wbstress_half_cycles_per_block,2048
fec_slice_eco2,bench_workload_half_cycles_per_block,2048
fec_slice_eco2,bench_workload_half_flip_peak,12
fec_slice_eco2,cell_area_um2,8327.28
fec_slice_eco2,core_area_um2,26420.4
fec_slice_eco2,die_area_um2,27855.5
fec_slice_eco2,excepted_endpoints,7901
fec_slice_eco2,exceptions,21
fec_slice_eco2,hold_slack_ns,0.005633
fec_slice_eco2,max_delays_ns,17.941
fec_slice_eco2,period_ns,0.941
fec_slice_eco2,power_mw,77.2719
fec_slice_eco2,setup_slack_ns,0.09954
fec_slice_eco2,synth_cells,48871
fec_slice_eco2,timed_endpoints,38459
fec_slice_eco2,wire_length_um,503325
fec_slice_spares,bench_bankburst_cycles_per_block,2545
fec_slice_spares,bench_cycles,20446
fec_slice_spares,bench_cycles_per_block,1404
fec_slice_spares,bench_flip_peak,12
fec_slice_spares,bench_onebank_cycles_per_block,2863
fec_slice_spares,bench_steady_end_ns,16621
fec_slice_spares,bench_steady_start_ns,6055
fec_slice_spares,bench_wbstress_cycles_per_block,2014
fec_slice_spares,bench_wbstress_half_cycles_per_block,2048
fec_slice_spares,bench_workload_half_cycles_per_block,2048
fec_slice_spares,bench_workload_half_flip_peak,12
fec_slice_spares,cell_area_um2,8327.28
fec_slice_spares,core_area_um2,26420.4
fec_slice_spares,die_area_um2,27855.5
fec_slice_spares,excepted_endpoints,7901
fec_slice_spares,exceptions,21
fec_slice_spares,hold_slack_ns,0.005633
fec_slice_spares,max_delays_ns,17.941
fec_slice_spares,period_ns,0.941
fec_slice_spares,power_mw,77.2719
fec_slice_spares,setup_slack_ns,0.099535
fec_slice_spares,synth_cells,49523
fec_slice_spares,timed_endpoints,38457
fec_slice_spares,wire_length_um,503265
