name,figure,value
rcor,bench_tile_cycles,9426
rcor,cell_area_um2,689858
rcor,core_area_um2,2.4542e+06
rcor,die_area_um2,2.51678e+06
rcor,excepted_endpoints,1578
rcor,exceptions,14
rcor,hold_slack_ns,-0.01195
rcor,max_delays_ns,27.518
rcor,period_ns,7.518
rcor,power_mw,69.1614
rcor,setup_slack_ns,-1.10855
rcor,synth_cells,40025
rcor,timed_endpoints,19012
rcor,wire_length_um,2.98687e+06
