name,figure,value
rcor,bench_tile_cycles,9426
rcor,cell_area_um2,730439
rcor,core_area_um2,2.45751e+06
rcor,die_area_um2,2.52047e+06
rcor,excepted_endpoints,1594
rcor,exceptions,14
rcor,hold_slack_ns,0.005748
rcor,max_delays_ns,27.518
rcor,period_ns,7.518
rcor,power_mw,68.429
rcor,setup_slack_ns,0.327572
rcor,synth_cells,39853
rcor,timed_endpoints,19072
rcor,wire_length_um,2.87551e+06
