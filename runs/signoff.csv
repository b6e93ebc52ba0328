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
