name,figure,value
sgu,bench_edges_per_cycle,3.73
sgu,cell_area_um2,12135.2
sgu,core_area_um2,30851.3
sgu,die_area_um2,31660.8
sgu,excepted_endpoints,3366
sgu,exceptions,11
sgu,hold_slack_ns,0.002489
sgu,max_delays_ns,1.5
sgu,period_ns,1.111
sgu,power_mw,81.3648
sgu,setup_slack_ns,0.160637
sgu,synth_cells,56775
sgu,timed_endpoints,84826
sgu,wire_length_um,452784
sgu_1ghz,bench_edges_per_cycle,3.73
sgu_1ghz,cell_area_um2,12135.2
sgu_1ghz,core_area_um2,30851.3
sgu_1ghz,die_area_um2,31660.8
sgu_1ghz,excepted_endpoints,3366
sgu_1ghz,exceptions,11
sgu_1ghz,hold_slack_ns,0.002489
sgu_1ghz,max_delays_ns,1.5
sgu_1ghz,period_ns,1
sgu_1ghz,power_mw,90.225
sgu_1ghz,setup_slack_ns,0.049637
sgu_1ghz,synth_cells,56775
sgu_1ghz,timed_endpoints,84826
sgu_1ghz,wire_length_um,452784
sgu_1ghz_eco,bench_edges_per_cycle,3.73
sgu_1ghz_eco,cell_area_um2,12125.7
sgu_1ghz_eco,core_area_um2,30851.3
sgu_1ghz_eco,die_area_um2,31660.8
sgu_1ghz_eco,excepted_endpoints,3930
sgu_1ghz_eco,exceptions,10
sgu_1ghz_eco,hold_slack_ns,0.003394
sgu_1ghz_eco,max_delays_ns,1
sgu_1ghz_eco,period_ns,1
sgu_1ghz_eco,power_mw,90.2147
sgu_1ghz_eco,setup_slack_ns,0.047165
sgu_1ghz_eco,synth_cells,56579
sgu_1ghz_eco,timed_endpoints,84765
sgu_1ghz_eco,wire_length_um,457954
sgu_eco,bench_edges_per_cycle,3.74
sgu_eco,cell_area_um2,12125.7
sgu_eco,core_area_um2,30851.3
sgu_eco,die_area_um2,31660.8
sgu_eco,excepted_endpoints,3930
sgu_eco,exceptions,10
sgu_eco,hold_slack_ns,0.003394
sgu_eco,max_delays_ns,1
sgu_eco,period_ns,1.111
sgu_eco,power_mw,81.4895
sgu_eco,setup_slack_ns,0.158165
sgu_eco,synth_cells,56579
sgu_eco,timed_endpoints,84765
sgu_eco,wire_length_um,457954
sgu_f6p6,bench_edges_per_cycle,3.88
sgu_f6p6,cell_area_um2,13232.3
sgu_f6p6,core_area_um2,34436.8
sgu_f6p6,die_area_um2,35292.9
sgu_f6p6,excepted_endpoints,3526
sgu_f6p6,exceptions,11
sgu_f6p6,hold_slack_ns,0.003246
sgu_f6p6,max_delays_ns,1.5
sgu_f6p6,period_ns,1.111
sgu_f6p6,power_mw,90.922
sgu_f6p6,setup_slack_ns,0.078088
sgu_f6p6,synth_cells,61689
sgu_f6p6,timed_endpoints,93206
sgu_f6p6,wire_length_um,500504
sgu_f6p6_eco,bench_edges_per_cycle,3.89
sgu_f6p6_eco,cell_area_um2,13339.9
sgu_f6p6_eco,core_area_um2,34436.8
sgu_f6p6_eco,die_area_um2,35292.9
sgu_f6p6_eco,excepted_endpoints,4090
sgu_f6p6_eco,exceptions,10
sgu_f6p6_eco,hold_slack_ns,0.003458
sgu_f6p6_eco,max_delays_ns,1
sgu_f6p6_eco,period_ns,1.111
sgu_f6p6_eco,power_mw,91.2964
sgu_f6p6_eco,setup_slack_ns,0.077014
sgu_f6p6_eco,synth_cells,62391
sgu_f6p6_eco,timed_endpoints,93145
sgu_f6p6_eco,wire_length_um,505632
