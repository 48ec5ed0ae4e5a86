name,figure,value
istres_utr,bench_frame_cycles,134
istres_utr,bench_idle_from_ns,28132
istres_utr,bench_idle_to_ns,58132
istres_utr,bench_load_from_ns,28241
istres_utr,bench_load_to_ns,87021
istres_utr,bench_thru_in_ready_low_max,158
istres_utr,bench_thru_out_ready_low_max,12
istres_utr,cell_area_um2,1.73625e+06
istres_utr,core_area_um2,4.04209e+06
istres_utr,die_area_um2,4.1326e+06
istres_utr,excepted_endpoints,3800
istres_utr,exceptions,30
istres_utr,hold_slack_ns,0.039903
istres_utr,max_delays_ns,31.361
istres_utr,period_ns,8.695
istres_utr,power_mw,55.304
istres_utr,setup_slack_ns,0.015651
istres_utr,synth_cells,63624
istres_utr,timed_endpoints,71436
istres_utr,wire_length_um,5.80825e+06
