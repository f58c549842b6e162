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
rcor_eco1,bench_tile_cycles,9426
rcor_eco1,cell_area_um2,730739
rcor_eco1,core_area_um2,2.45751e+06
rcor_eco1,die_area_um2,2.52047e+06
rcor_eco1,excepted_endpoints,1592
rcor_eco1,exceptions,14
rcor_eco1,hold_slack_ns,0.025071
rcor_eco1,max_delays_ns,27.518
rcor_eco1,period_ns,7.518
rcor_eco1,power_mw,68.4343
rcor_eco1,setup_slack_ns,0.32739
rcor_eco1,synth_cells,39893
rcor_eco1,timed_endpoints,19066
rcor_eco1,wire_length_um,2.88705e+06
rcor_f150,bench_tile_cycles,9438
rcor_f150,cell_area_um2,863168
rcor_f150,core_area_um2,2.45751e+06
rcor_f150,die_area_um2,2.52047e+06
rcor_f150,excepted_endpoints,1570
rcor_f150,exceptions,14
rcor_f150,hold_slack_ns,0.037097
rcor_f150,max_delays_ns,26.666
rcor_f150,period_ns,6.666
rcor_f150,power_mw,95.6507
rcor_f150,setup_slack_ns,0.108782
rcor_f150,synth_cells,44475
rcor_f150,timed_endpoints,22076
rcor_f150,wire_length_um,3.5237e+06
rcor_f150_lp,bench_tile_cycles,9438
rcor_f150_lp,cell_area_um2,850320
rcor_f150_lp,core_area_um2,2.45751e+06
rcor_f150_lp,die_area_um2,2.52047e+06
rcor_f150_lp,excepted_endpoints,1612
rcor_f150_lp,exceptions,14
rcor_f150_lp,hold_slack_ns,0.040045
rcor_f150_lp,max_delays_ns,26.666
rcor_f150_lp,period_ns,6.666
rcor_f150_lp,power_mw,82.5428
rcor_f150_lp,setup_slack_ns,0.087487
rcor_f150_lp,synth_cells,44858
rcor_f150_lp,timed_endpoints,22258
rcor_f150_lp,wire_length_um,3.6741e+06
rcor_f150_lp_repair,bench_tile_cycles,9438
rcor_f150_lp_repair,cell_area_um2,847287
rcor_f150_lp_repair,core_area_um2,2.45751e+06
rcor_f150_lp_repair,die_area_um2,2.52047e+06
rcor_f150_lp_repair,excepted_endpoints,1504
rcor_f150_lp_repair,exceptions,14
rcor_f150_lp_repair,hold_slack_ns,0.043088
rcor_f150_lp_repair,max_delays_ns,26.666
rcor_f150_lp_repair,period_ns,6.666
rcor_f150_lp_repair,power_mw,82.2768
rcor_f150_lp_repair,setup_slack_ns,0.151811
rcor_f150_lp_repair,synth_cells,44815
rcor_f150_lp_repair,timed_endpoints,22266
rcor_f150_lp_repair,wire_length_um,3.61784e+06
rcor_repair,bench_tile_cycles,9426
rcor_repair,cell_area_um2,728630
rcor_repair,core_area_um2,2.45751e+06
rcor_repair,die_area_um2,2.52047e+06
rcor_repair,excepted_endpoints,1504
rcor_repair,exceptions,14
rcor_repair,hold_slack_ns,0.031976
rcor_repair,max_delays_ns,27.518
rcor_repair,period_ns,7.518
rcor_repair,power_mw,68.1182
rcor_repair,setup_slack_ns,0.336646
rcor_repair,synth_cells,39262
rcor_repair,timed_endpoints,19090
rcor_repair,wire_length_um,2.85726e+06
