name,figure,value
sgu,bench_edges_per_cycle,3.74
sgu,cell_area_um2,12139.7
sgu,core_area_um2,30851.3
sgu,die_area_um2,31660.8
sgu,excepted_endpoints,3926
sgu,exceptions,10
sgu,hold_slack_ns,0.005309
sgu,max_delays_ns,1
sgu,period_ns,1.111
sgu,power_mw,98.1136
sgu,setup_slack_ns,0.08122
sgu,synth_cells,56468
sgu,timed_endpoints,84723
sgu,wire_length_um,447349
sgu_f6p6,bench_edges_per_cycle,3.89
sgu_f6p6,cell_area_um2,13384.4
sgu_f6p6,core_area_um2,34436.8
sgu_f6p6,die_area_um2,35292.9
sgu_f6p6,excepted_endpoints,4086
sgu_f6p6,exceptions,10
sgu_f6p6,hold_slack_ns,0.005726
sgu_f6p6,max_delays_ns,1
sgu_f6p6,period_ns,1.111
sgu_f6p6,power_mw,114.541
sgu_f6p6,setup_slack_ns,0.09029
sgu_f6p6,synth_cells,61526
sgu_f6p6,timed_endpoints,93097
sgu_f6p6,wire_length_um,501640
