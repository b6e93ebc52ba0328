name,figure,value
sgu,bench_edges_per_cycle,3.74
sgu,cell_area_um2,12108.4
sgu,core_area_um2,30851.3
sgu,die_area_um2,31660.8
sgu,excepted_endpoints,3926
sgu,exceptions,10
sgu,hold_slack_ns,0.008528
sgu,max_delays_ns,1
sgu,period_ns,1.111
sgu,power_mw,98.2327
sgu,setup_slack_ns,0.065448
sgu,synth_cells,56107
sgu,timed_endpoints,84719
sgu,wire_length_um,440346
sgu_eco,bench_edges_per_cycle,3.74
sgu_eco,cell_area_um2,12108.4
sgu_eco,core_area_um2,30851.3
sgu_eco,die_area_um2,31660.8
sgu_eco,excepted_endpoints,3926
sgu_eco,exceptions,10
sgu_eco,hold_slack_ns,0.008528
sgu_eco,max_delays_ns,1
sgu_eco,period_ns,1.111
sgu_eco,power_mw,98.2341
sgu_eco,setup_slack_ns,0.065431
sgu_eco,synth_cells,56312
sgu_eco,timed_endpoints,84723
sgu_eco,wire_length_um,440941
