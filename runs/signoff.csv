name,figure,value
tve_slice,bench_cycles,4215
tve_slice,bench_large_points_per_cycle,1.097
tve_slice,bench_points_per_cycle,4
tve_slice,cell_area_um2,5552.22
tve_slice,core_area_um2,14660
tve_slice,die_area_um2,15230
tve_slice,excepted_endpoints,45
tve_slice,exceptions,13
tve_slice,hold_slack_ns,0.010262
tve_slice,max_delays_ns,4.382
tve_slice,period_ns,0.941
tve_slice,power_mw,53.1255
tve_slice,setup_slack_ns,0.014543
tve_slice,synth_cells,39558
tve_slice,timed_endpoints,23665
tve_slice,wire_length_um,222499
tve_top,bench_cycles,4215
tve_top,bench_isolated_points_per_cycle,4
tve_top,bench_large_points_per_cycle,1.097
tve_top,bench_points_per_cycle,4
tve_top,bench_surface_points_per_cycle,1.444
tve_top,cell_area_um2,4404.65
tve_top,core_area_um2,99260.6
tve_top,die_area_um2,100718
tve_top,excepted_endpoints,56
tve_top,exceptions,16
tve_top,hold_slack_ns,0.009657
tve_top,max_delays_ns,12.353
tve_top,period_ns,0.941
tve_top,power_mw,271.412
tve_top,setup_slack_ns,0.014364
tve_top,synth_cells,27682
tve_top,timed_endpoints,19978
tve_top,wire_length_um,270382
